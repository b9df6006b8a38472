#!/usr/bin/env python3
"""Proof behind the trst_n multicycle path at the falling-edge TAP registers.

The constraints time trst_n's release at the instruction, BIST start and TDO
registers against the second falling edge of tck after it, since the first
falling edge ends the release's budget. That is safe when the first falling
edge gives the same register values whether the clear or the clock wins:

1. In Test-Logic-Reset, where TMS at 1 holds the controller during the
   release, the instruction register's and the BIST start register's next
   values are their reset values (IDCODE and 0), whatever every register and
   input holds. Yosys proves this with a two-step SAT check on rtl/bpu_tap.v
   (clear released, controller in Test-Logic-Reset at the first step, all
   other registers and inputs free).
2. The TDO register drives no logic inside the TAP, only the tdo port, so a
   value it takes at the first falling edge is reloaded at the next one and
   reaches nothing else. Yosys checks that no cell reads it.

Each check also runs on a TAP changed so that it must fail: a reset state
that loads the instruction shift stage into the instruction register, one
that loads the shift stage into the BIST start register, and a BIST start
that also reads the TDO register. Writes its files under build/proofs and
exits non-zero unless every verdict is the expected one.
"""
import pathlib
import subprocess
import sys

root = pathlib.Path(__file__).resolve().parents[2]
rtl_path = root / "rtl/bpu_tap.v"
rtl = rtl_path.read_text()
out = root / "build/proofs/tap_release"

RESET_VALUES = """sat -seq 2 -set tap_rst_n 1 -set-at 1 state_q 4'b1111 -prove-skip 1 \\
    -prove ir_q 4'b0001 -prove start_q 1'b0 -show state_q,ir_q,start_q -verify"""
TDO_UNREAD = "select -assert-count 1 w:tdo_q\nselect -assert-none w:tdo_q %co1 c:* %i"


def mutant(old, new):
    if rtl.count(old) != 1:
        sys.exit(f"rtl/bpu_tap.v no longer holds the text that the changed TAP replaces: {old!r}")
    return rtl.replace(old, new, 1)


cases = [
    ("reset_values", rtl, RESET_VALUES, True),
    ("tdo_unread", rtl, TDO_UNREAD, True),
    ("reset_values_ir_from_shift",
     mutant("""    end else if (state_q == TEST_LOGIC_RESET) begin
      ir_q <= IDCODE;""", """    end else if (state_q == TEST_LOGIC_RESET) begin
      ir_q <= ir_shift_q;"""), RESET_VALUES, False),
    ("reset_values_start_from_shift",
     mutant("""    end else if (state_q == TEST_LOGIC_RESET) begin
      start_q <= 1'b0;""", """    end else if (state_q == TEST_LOGIC_RESET) begin
      start_q <= dr_shift_q[31];"""), RESET_VALUES, False),
    ("tdo_unread_start_reads_tdo",
     mutant("assign mbist_start = start_q;", "assign mbist_start = start_q | tdo_q;"), TDO_UNREAD, False),
]

failed = []
for name, text, check, expect_pass in cases:
    folder = out / name
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "bpu_tap.v").write_text(text)
    (folder / "check.ys").write_text(f"""read_verilog {root / 'tests/xcheck/tie_high_model.v'} {root / 'tests/xcheck/tie_low_model.v'}
read_verilog {folder / 'bpu_tap.v'}
hierarchy -check -top bpu_tap
proc
flatten
opt_clean
async2sync
{check}
""")
    run = subprocess.run(["yosys", "-s", "check.ys"], cwd=folder, capture_output=True, text=True, timeout=600)
    log = run.stdout + run.stderr
    (folder / "yosys.log").write_text(log)
    if run.returncode == 0 and "ERROR" not in log and (check != RESET_VALUES or "SAT proof finished - no model found: SUCCESS!" in log):
        verdict = "PASS"
    elif run.returncode != 0 and ("proof did fail" in log or "Assertion failed" in log or "Selection contains" in log):
        verdict = "FAIL"
    else:
        verdict = "ERROR"
    expected = "PASS" if expect_pass else "FAIL"
    print(f"{name}: {verdict} (expected {expected})")
    if verdict != expected:
        failed.append(name)
sys.exit(f"unexpected verdicts: {', '.join(failed)}; logs under {out}" if failed else 0)
