# Netlist and cell models for the gate-level runs

GLS_BUILD=build/gls
FLOW_BUILD=${FLOW_BUILD:-build/flow}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
KIT_LIB=$FLOW_HOME/platforms/asap7/lib/NLDM

# gls_netlist OUTPUT: the final database's netlist if there is one, else the
# placed one's, written again only when the database is newer
gls_netlist() {
  local output=$1
  local database=$FLOW_BUILD/6_final.odb
  if [ ! -f "$database" ]; then
    database=$FLOW_BUILD/3_place.odb
  fi
  if [ ! -f "$database" ]; then
    echo "no database in $FLOW_BUILD to write a netlist from" >&2
    return 1
  fi
  mkdir -p "$(dirname "$output")"
  exec 8> "$output.lock"
  flock 8
  if [ "$output" -nt "$database" ] && grep -qx "$database" "$output.source" 2>/dev/null; then
    flock -u 8
    return 0
  fi

  # A copy first, since the flow may rewrite the database meanwhile
  cp "$database" "$output.odb"
  echo "read_db $output.odb" > "$output.tcl"
  echo "write_verilog $output" >> "$output.tcl"
  openroad -no_init -no_splash -exit "$output.tcl" > "$output.log" 2>&1 || {
    cat "$output.log"
    flock -u 8
    return 1
  }
  rm "$output.odb"
  echo "$database" > "$output.source"
  flock -u 8
  echo "netlist $output from $database"
}

# gls_cells NETLIST OUTPUT: models of every cell that NETLIST uses.
# Combinational cells come from the kit's Liberty through Yosys, once.
# Sequential cells, the clock gate and the latches are wrappers of the
# project's own models, and cells without signal pins are empty.
gls_cells() {
  local netlist=$1
  local output=$2
  local combinational=$GLS_BUILD/cells/combinational.v

  mkdir -p $GLS_BUILD/cells
  exec 7> $GLS_BUILD/cells/lock
  flock 7
  if [ ! -s "$combinational" ]; then
    local reads=""
    for group in AO OA INVBUF SIMPLE; do
      for vt in LVT SLVT; do
        for lib in $KIT_LIB/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib.gz; do
          zcat "$lib" > $GLS_BUILD/cells/$(basename "$lib" .gz)
          reads="$reads read_liberty -ignore_redef $GLS_BUILD/cells/$(basename "$lib" .gz);"
        done
      done
    done
    yosys -q -p "$reads write_verilog -noattr $combinational.new" || {
      flock -u 7
      return 1
    }
    mv $combinational.new $combinational
    rm -f $GLS_BUILD/cells/*.lib
  fi
  flock -u 7

  local known
  known=$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "$combinational")
  {
    cat "$combinational"
    while read -r cell; do
      if grep -qx "$cell" <<< "$known"; then
        continue
      fi
      case $cell in
        SDFH*)
          echo "module $cell (input CLK, input D, input SE, input SI, output QN);"
          echo "  gls_scan_flop model (.CLK(CLK), .D(D), .SE(SE), .SI(SI), .QN(QN));"
          ;;
        DFFASRHQN*)
          echo "module $cell (input CLK, input D, input RESETN, input SETN, output QN);"
          echo "  gls_set_reset_flop model (.CLK(CLK), .D(D), .RESETN(RESETN), .SETN(SETN), .QN(QN));"
          ;;
        DFFHQN*)
          echo "module $cell (input CLK, input D, output QN);"
          echo "  gls_flop model (.CLK(CLK), .D(D), .QN(QN));"
          ;;
        DLL*)
          echo "module $cell (input CLK, input D, output Q);"
          echo "  gls_low_latch model (.CLK(CLK), .D(D), .Q(Q));"
          ;;
        ICG*)
          echo "module $cell (input CLK, input ENA, input SE, output GCLK);"
          echo "  gls_clock_gate model (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));"
          ;;
        TAPCELL*|FILLER*|DECAP*)
          echo "module $cell;"
          ;;
        fakeram7_*)
          continue
          ;;
        *)
          echo "no model for cell $cell" >&2
          return 1
          ;;
      esac
      echo "endmodule"
    done < <(awk '/^ [A-Za-z][A-Za-z0-9_]* +[^ ]+ +\(/ {print $1}' "$netlist" | sort -u)
  } > "$output"
}
