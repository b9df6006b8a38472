#!/usr/bin/env python3
"""Equivalence of a return-stack mutant against rtl/bpu_ras.v with SymbiYosys.

Mutant 9 of the sign-off run (the ~rst_n term of the clock gate enable of
stack[1].row[9] stuck at 1) must prove equal to the RTL at both ports from
the first rising edge after reset, given that a restore of a thread comes
only while bpu_nfp shows that thread as pending. That relation is proved on
bpu_nfp and bpu_redirect as connected in rtl/bpu.v. A mutant of the same
row with its restore_pending term stuck at 0, and a bpu_nfp without
be_pending[1] in restore_pending[1], must be found to differ. Writes its
files under build/proofs/ras_mutants and exits non-zero unless every verdict
is the expected one.
"""
import pathlib
import re
import subprocess
import sys
import time

root = pathlib.Path(__file__).resolve().parents[2]
ras = (root / "rtl/bpu_ras.v").read_text()
nfp = (root / "rtl/bpu_nfp.v").read_text()
miter = root / "tests/proofs/ras_miter.sv"
restore = root / "tests/proofs/ras_restore.sv"
gate = [root / "rtl/bpu_clock_gate.v", root / "tests/xcheck/icg_model.v"]
out = root / "build/proofs/ras_mutants"

ENABLE = "(push_row | restore_pending[th] | ~rst_n)"
ROW = "(th == 1 && e == 9)"


def changed(text, path, old, new):
    if text.count(old) != 1:
        sys.exit(f"{path} no longer holds the text that the mutant changes: {old!r}")
    return text.replace(old, new, 1)


def ras_mutant(new):
    renamed = changed(ras, "rtl/bpu_ras.v", "module bpu_ras (", "module bpu_ras_mutant (")
    return changed(renamed, "rtl/bpu_ras.v", ENABLE, new)


# The mutants change one term at one row only
survivor = ras_mutant(f"(push_row | restore_pending[th] | ({ROW} ? 1'b1 : ~rst_n))")
restore_closed = ras_mutant(f"(push_row | ({ROW} ? 1'b0 : restore_pending[th]) | ~rst_n)")
nfp_without_be = changed(nfp, "rtl/bpu_nfp.v",
                         "assign restore_pending[1] = waiting_valid_q[1] | be_pending[1] | (tr_valid & tr_thread);",
                         "assign restore_pending[1] = waiting_valid_q[1] | (tr_valid & tr_thread);")

# The port assertion must be among the failures of a mutant that differs,
# not only the assertions on the stack state
port_line = next(number for number, line in enumerate(miter.read_text().splitlines(), 1)
                 if "assert (out_a == out_b);" in line)

# The clock is a free input and each gate is the latch and AND of the kit
# cell's model, so every order of clock and input changes is covered. Slang
# reads the miter, whose assertions name registers inside both stacks.
cases = [
    ("m9", "ras_miter", {"bpu_ras_mutant.v": survivor}, [root / "rtl/bpu_ras.v", miter], "PASS"),
    ("restore_closed", "ras_miter", {"bpu_ras_mutant.v": restore_closed}, [root / "rtl/bpu_ras.v", miter], "FAIL"),
    ("restore_relation", "ras_restore", {}, [root / "rtl/bpu_redirect.v", root / "rtl/bpu_nfp.v", restore], "PASS"),
    ("restore_relation_without_be", "ras_restore", {"bpu_nfp.v": nfp_without_be},
     [root / "rtl/bpu_redirect.v", restore], "FAIL"),
]

failed = []
for name, top, written, sources, expected in cases:
    folder = out / name
    folder.mkdir(parents=True, exist_ok=True)
    files = list(sources) + gate
    for file_name, text in written.items():
        (folder / file_name).write_text(text)
        files.append(folder / file_name)
    (folder / "proof.sby").write_text(f"""[options]
mode prove
depth 4
multiclock on

[engines]
smtbmc --keep-going yices

[script]
plugin -i slang
read_slang {' '.join(file.name for file in files)} --top {top}
prep -top {top}

[files]
{chr(10).join(str(file) for file in files)}
""")
    start = time.monotonic()
    try:
        run = subprocess.run(["sby", "-f", "proof.sby"], cwd=folder, capture_output=True, text=True, timeout=900)
        log = run.stdout + run.stderr
    except subprocess.TimeoutExpired:
        log = "timeout\n"
    seconds = time.monotonic() - start
    (folder / "sby.log").write_text(log)
    status = folder / "proof" / "status"
    verdict = status.read_text().split()[0] if status.exists() and log != "timeout\n" else "ERROR"
    note = ""
    if top == "ras_miter" and verdict == "FAIL":
        if re.search(rf"failed assertion \S+ at ras_miter\.sv:{port_line}\.", log):
            note = ", ports differ"
        else:
            note = ", ports not shown to differ"
            verdict = "FAIL-STATE"
    print(f"{name}: {verdict} (expected {expected}) in {seconds:.0f} s{note}")
    if verdict != expected:
        failed.append(name)
sys.exit(f"unexpected verdicts: {', '.join(failed)}" if failed else 0)
