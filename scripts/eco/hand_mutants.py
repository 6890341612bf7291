#!/usr/bin/env python3
# ==========================================================================
# hand_mutants.py  Hand-written mutants of the logic of releases 1.1 to 1.3
# ==========================================================================
#
# The sign-off mutant draw picks its mutants at random over the whole RTL,
# and none of its draws so far fell in the logic that release 1.1 adds.
# This script writes one mutant for each way that logic could plausibly be
# wrong, runs the patched testbench against each of them and reports which
# run catches it.
#
# All mutants are compiled into one simulator: each mutated expression
# becomes (hand_mutant == K) ? mutant : original, and the plusarg
# +hand_mutant=K selects mutant K at run time (0 runs the design as it
# is).  The design with no mutant must pass every run, and every mutant
# must fail at least one run; otherwise the script exits with status 1.
# --bad adds a mutant that changes nothing, which must survive and so
# makes the script fail.
#
# The clock gate cell is replaced by a behavioural latch-and-AND model for
# this simulation only, since the cell library's model is not read by
# Verilator.

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

MUTANT_PLUSARG = "hand_mutant"

# Each mutant: (name, file, anchor, original, mutant, what it models).
# The anchor is a text that occurs exactly once in the file; the original
# expression is replaced inside the anchor only.
MUTANTS = [
    ("judge_unlocked", "rtl/pxc_timebase.sv",
     "assign frame_place      = locked && (slot_wrap || relock_now);",
     "locked && (slot_wrap || relock_now)", "(slot_wrap || relock_now)",
     "strobe places judged while unlocked"),
    ("relock_word_unjudged", "rtl/pxc_timebase.sv",
     "assign frame_place      = locked && (slot_wrap || relock_now);",
     "locked && (slot_wrap || relock_now)", "locked && slot_wrap",
     "the relock word is not an expected place"),
    ("period_shifted", "rtl/pxc_timebase.sv",
     "assign multiframe_place = frame_place && (period == LAST_PERIOD);",
     "(period == LAST_PERIOD)", "(period == '0)",
     "multiframe place judged one period off"),
    ("fs_polarity", "rtl/pxc_timebase.sv",
     "fs_missing      <= frame_place && !ing_fs;",
     "frame_place && !ing_fs", "frame_place && ing_fs",
     "FS_MISSING set by a present strobe"),
    ("fs_needs_mfs_low", "rtl/pxc_timebase.sv",
     "fs_missing      <= frame_place && !ing_fs;",
     "frame_place && !ing_fs", "frame_place && !ing_fs && !ing_mfs",
     "FS_MISSING only when both strobes are low"),
    ("mfs_reads_fs", "rtl/pxc_timebase.sv",
     "mfs_missing     <= multiframe_place && !ing_mfs;",
     "multiframe_place && !ing_mfs", "multiframe_place && !ing_fs",
     "MFS_MISSING judges in_fs"),
    ("mfs_every_frame", "rtl/pxc_timebase.sv",
     "mfs_missing     <= multiframe_place && !ing_mfs;",
     "multiframe_place && !ing_mfs", "frame_place && !ing_mfs",
     "MFS_MISSING judged at every frame place"),
    ("fs_reset_high", "rtl/pxc_timebase.sv",
     "fs_missing       <= 1'b0;",
     "1'b0", "1'b1",
     "core reset leaves FS_MISSING pending"),
    ("set_swapped", "rtl/pxc_register_block.sv",
     "error_set[ERROR_FS_MISSING]   = fs_missing;",
     "fs_missing", "mfs_missing",
     "FS_MISSING set by the multiframe judge"),
    ("clear_narrow", "rtl/pxc_register_block.sv",
     "assign error_clear = (executing && select_error && field_write) ? field_data[10:0] : '0;",
     "field_data[10:0]", "{2'b00, field_data[8:0]}",
     "bits 9 and 10 cannot be cleared"),
    ("clear_wins", "rtl/pxc_register_block.sv",
     "error_flags <= (error_flags & ~error_clear) | error_set;",
     "(error_flags & ~error_clear) | error_set",
     "((error_flags | (error_set & 11'h600)) & ~error_clear) | (error_set & 11'h1ff)",
     "a clear wins over a new strobe event"),
    ("not_sticky", "rtl/pxc_register_block.sv",
     "error_flags <= (error_flags & ~error_clear) | error_set;",
     "(error_flags & ~error_clear) | error_set",
     "(error_flags & ~error_clear & 11'h1ff) | error_set",
     "bits 9 and 10 follow the event and are not held"),
    ("read_swapped", "rtl/pxc_register_block.sv",
     "register_value[ERROR_FS_MISSING]                 = error_flags[9];",
     "error_flags[9]", "error_flags[10]",
     "ERROR bit 9 reads the multiframe flag"),
    ("revision_0", "rtl/pxc_register_block.sv",
     "register_value = ID_VALUE;",
     "ID_VALUE", "(ID_VALUE - 32'h100)",
     "ID reads revision 0"),
    # The swap decision and the COMMIT lateness flag at a relock (releases
    # 1.2 and 1.3). The boundary's other side (slot < DECISION_SLOT, the
    # flag kept high at a relock word at running slot 55) is not written:
    # it makes a COMMIT checked in that relock cycle fail with PAST, and from
    # the relock word on the count already names the multiframe that such a
    # COMMIT names, so it models no fault that the Interface Specification
    # (section 4.3) rules out.
    ("decision_at_relock", "rtl/pxc_timebase.sv",
     "assign decision_point = locked && !relock_now && (period == LAST_PERIOD) &&",
     "locked && !relock_now", "locked",
     "the swap decided in a relock cycle, as in release 1.1"),
    ("late_every_relock", "rtl/pxc_timebase.sv",
     "assign decision_near = locked && !relock_before_decision && (period == LAST_PERIOD) &&",
     "!relock_before_decision", "!relock_now",
     "the lateness flag cleared at every relock, as in release 1.2"),
    ("late_boundary_high", "rtl/pxc_timebase.sv",
     "assign relock_before_decision = relock_now && (slot <= SLOT_BITS'(DECISION_SLOT));",
     "(slot <= SLOT_BITS'(DECISION_SLOT))", "(slot <= SLOT_BITS'(DECISION_SLOT + 1))",
     "a relock word at running slot 56 clears the lateness flag"),
]

NO_CHANGE = ("no_change", "rtl/pxc_register_block.sv",
             "register_value = ID_VALUE;",
             "ID_VALUE", "(ID_VALUE | 32'h0)",
             "changes nothing (failing case of this script)")

CLOCK_GATE_MODEL = """\
// Behavioural clock gate for the hand-mutant simulation only
module ICGx1_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic enable_latched;
  always_latch if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


def fail(message):
    print("hand_mutants: " + message)
    sys.exit(1)


def insert_selector(text, path):
    # The selector goes after the port list: the first line that is ");"
    # after the module header.
    match = re.search(r"^module\s+\w+.*?^\);\s*$", text, re.S | re.M)
    if not match:
        fail(path + ": no port list end found")
    selector = (
        "\n  int " + MUTANT_PLUSARG + ";\n"
        "  initial if (!$value$plusargs(\"" + MUTANT_PLUSARG + "=%d\", "
        + MUTANT_PLUSARG + ")) " + MUTANT_PLUSARG + " = 0;\n")
    return text[:match.end()] + selector + text[match.end():]


def write_sources(source, work, mutants, macros):
    if os.path.isdir(work):
        shutil.rmtree(work)
    os.makedirs(work)
    for folder in ("rtl", "tb"):
        shutil.copytree(os.path.join(source, folder), os.path.join(work, folder))
    # Mutants of the same line share its anchor and its original expression,
    # and become one chain of selections on that line.
    lines = {}
    for number, (name, path, anchor, original, mutant, _) in enumerate(mutants, 1):
        key = (path, anchor)
        if key in lines and lines[key][0] != original:
            fail("%s: another mutant of its line replaces another expression" % name)
        lines.setdefault(key, [original, []])[1].append((number, mutant))
    texts = {}
    for (path, anchor), (original, choices) in lines.items():
        if path not in texts:
            with open(os.path.join(work, path)) as handle:
                texts[path] = handle.read()
        text = texts[path]
        if text.count(anchor) != 1:
            fail("%s: anchor found %d times: %s" % (path, text.count(anchor), anchor))
        if anchor.count(original) != 1:
            fail("%s: original found %d times in its anchor" % (path, anchor.count(original)))
        chosen = "(" + original + ")"
        for number, mutant in reversed(choices):
            chosen = "((%s == %d) ? (%s) : %s)" % (MUTANT_PLUSARG, number, mutant, chosen)
        texts[path] = text.replace(anchor, anchor.replace(original, chosen, 1), 1)
    for path, text in texts.items():
        with open(os.path.join(work, path), "w") as handle:
            handle.write(insert_selector(text, path))
    with open(os.path.join(work, "clock_gate_model.sv"), "w") as handle:
        handle.write(CLOCK_GATE_MODEL)
    for model in macros:
        shutil.copy(model, work)


def compile_bench(work, design, jobs):
    rtl = [os.path.join("rtl", os.path.basename(f)) for f in design["files"]]
    bench = [os.path.join("tb", os.path.basename(f)) for f in design["bench"]["files"]]
    macros = sorted(f for f in os.listdir(work) if f.startswith("fake"))
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", design["bench"]["top"], "-Irtl",
               "--timescale", design["bench"]["timescale"],
               "--build-jobs", str(jobs), "--output-split", "20000",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]
    command += rtl + ["clock_gate_model.sv"] + macros + bench
    with open(os.path.join(work, "compile.log"), "w") as log:
        result = subprocess.run(command, cwd=work, stdout=log, stderr=subprocess.STDOUT)
    binary = os.path.abspath(os.path.join(work, "obj_dir", "V" + design["bench"]["top"]))
    if result.returncode != 0 or not os.path.isfile(binary):
        fail("compile failed, see " + os.path.join(work, "compile.log"))
    return binary


def run_test(binary, work, plusarg, number):
    name = plusarg.split("=", 1)[1]
    log_path = os.path.join(work, "logs", "%02d_%s.log" % (number, name))
    with open(log_path, "w") as log:
        try:
            result = subprocess.run([binary, plusarg, "+%s=%d" % (MUTANT_PLUSARG, number)],
                                    cwd=work, stdout=log, stderr=subprocess.STDOUT, timeout=600)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    with open(log_path) as log:
        text = log.read()
    passed = code == 0 and "BENCH PASS" in text and "BENCH FAIL" not in text
    return passed, code


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design.json of the patched sources")
    parser.add_argument("--out", required=True, help="work folder, emptied first")
    parser.add_argument("--macros", nargs="+", required=True, help="memory simulation models")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--bad", action="store_true", help="add a mutant that changes nothing")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    source = os.path.dirname(os.path.dirname(design["files"][0]))
    mutants = list(MUTANTS) + ([NO_CHANGE] if args.bad else [])
    start = time.time()
    write_sources(source, args.out, mutants, args.macros)
    binary = compile_bench(args.out, design, args.jobs)
    os.makedirs(os.path.join(args.out, "logs"))
    tests = design["bench"]["plusargs"]
    print("hand_mutants: %d mutants, %d runs, compiled in %d s"
          % (len(mutants), len(tests), time.time() - start))

    failures = 0
    for plusarg in tests:
        passed, code = run_test(binary, args.out, plusarg, 0)
        if not passed:
            print("  no mutant  %-16s FAILS (exit %s)" % (plusarg, code))
            failures += 1
    if failures:
        fail("the design with no mutant fails %d runs" % failures)
    print("  no mutant  passes all %d runs" % len(tests))

    survivors = []
    for number, (name, path, _, _, _, meaning) in enumerate(mutants, 1):
        caught = []
        for plusarg in tests:
            passed, _ = run_test(binary, args.out, plusarg, number)
            if not passed:
                caught.append(plusarg.split("=", 1)[1])
        if caught:
            print("  %2d %-20s caught by %s  (%s)" % (number, name, ", ".join(caught), meaning))
        else:
            print("  %2d %-20s SURVIVES  (%s)" % (number, name, meaning))
            survivors.append(name)
    print("hand_mutants: %d of %d caught in %d s"
          % (len(mutants) - len(survivors), len(mutants), time.time() - start))
    if survivors:
        fail("survivors: " + ", ".join(survivors))


if __name__ == "__main__":
    main()
