include = "signoff/bpu.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, by location"

# Static drop over the sustained workload's window. The bumps sit at a 50 um
# pitch, VDD and VSS alternating in a checkerboard centred on the die, with
# VDD at the centre, and feed the M9 straps of their net under a 16 um pad:
# one point every 3 um along each strap under the pad.
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
sources.VDD = [["M9", 45.880, 5.020], ["M9", 45.880, 8.020], ["M9", 45.880, 11.020], ["M9", 45.880, 14.020], ["M9", 45.880, 17.020], ["M9", 45.880, 105.020], ["M9", 45.880, 108.020], ["M9", 45.880, 111.020], ["M9", 45.880, 114.020], ["M9", 45.880, 117.020], ["M9", 97.080, 55.020], ["M9", 97.080, 58.020], ["M9", 97.080, 61.020], ["M9", 97.080, 64.020], ["M9", 97.080, 67.020], ["M9", 148.280, 5.020], ["M9", 148.280, 8.020], ["M9", 148.280, 11.020], ["M9", 148.280, 14.020], ["M9", 148.280, 17.020], ["M9", 148.280, 105.020], ["M9", 148.280, 108.020], ["M9", 148.280, 111.020], ["M9", 148.280, 114.020], ["M9", 148.280, 117.020]]
sources.VSS = [["M9", 55.480, 55.020], ["M9", 55.480, 58.020], ["M9", 55.480, 61.020], ["M9", 55.480, 64.020], ["M9", 55.480, 67.020], ["M9", 42.680, 55.020], ["M9", 42.680, 58.020], ["M9", 42.680, 61.020], ["M9", 42.680, 64.020], ["M9", 42.680, 67.020], ["M9", 93.880, 5.020], ["M9", 93.880, 8.020], ["M9", 93.880, 11.020], ["M9", 93.880, 14.020], ["M9", 93.880, 17.020], ["M9", 93.880, 105.020], ["M9", 93.880, 108.020], ["M9", 93.880, 111.020], ["M9", 93.880, 114.020], ["M9", 93.880, 117.020], ["M9", 145.080, 55.020], ["M9", 145.080, 58.020], ["M9", 145.080, 61.020], ["M9", 145.080, 64.020], ["M9", 145.080, 67.020]]

# Modes, as the specification's mode table gives them
[[mode]]
name = "func"
sdc = ["constraints/bpu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bpu_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/bpu_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/bpu_mbist.sdc"]

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n", "trst_n"]
modes = ["func", "mbist"]
reason = "each reset pin enters its own domain through a reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n", "trst_n"]
modes = ["shift", "capture"]
reason = "with test_mode high the tester drives every reset directly, past its synchronizer"

[[crossing]]
scheme = "static"
from = ["ring_stop_id"]
reason = "the stop number is tied off at the core's instance and never changes"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.ctrl_q*", "u_ring.hold_q*"]
reason = "CTRL and HOLD enter the core through two-flop synchronizers; they are quasi-static, so bits may arrive a cycle apart"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.start_q_reg"]
reason = "the BIST start crosses from the TAP into the core through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done_q_reg"]
reason = "BIST done crosses into the TAP through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.pass_q_reg", "u_mbist.fail_q*"]
gated_by = ["u_done_sync.stage2_q_reg"]
reason = "pass and the fail flags are held once done is set, and the TAP captures them only while it sees done"

# Lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch sits on the scan chain at each change of clock domain"
