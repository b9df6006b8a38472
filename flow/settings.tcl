# Prints the settings of the named stages, for make to hash.

source flow/config.tcl
foreach stage $argv {
  foreach key [lsort [array names $stage]] {
    puts "$stage\($key\) [set ${stage}($key)]"
  }
}
