"""Mutants of the lines that a patch adds to a level's RTL copy, each run on the extra bench and the locked bench."""

import argparse
import json
import pathlib
import shutil
import subprocess
import sys
from dataclasses import dataclass

ROOT = pathlib.Path(__file__).resolve().parent.parent


@dataclass
class Edit:
    file: str
    line: str
    replacement: str


@dataclass
class Mutant:
    name: str
    change: str
    meant_for: str
    edits: list


def edit(file, line, replacement):
    return Edit(f"rtl/{file}", line, replacement)


GATE = "gates_open <= 1'b0;"
RESET = "if (!reset_n) begin"
LOAD = "end else if (control_write) begin"
DATA = "gates_open <= core_request_data[1];"
DECODE = "assign control_write = core_request && core_request_write && core_request_address == CONTROL;"
CLEAR = "assign counter_clear = control_write && core_request_data[0];"
ENABLE = ".test_enable            (scan_en || gates_open),"
PORT = "output logic         gates_open,"
CONNECTION = ".gates_open           (gates_open),"

# the ring reset reaches the bit through a port that only these mutants add
RING_PORT = [edit("core_registers.sv", PORT, PORT + "\ninput  logic         ring_reset_n,"),
             edit("render_engine.sv", CONNECTION, CONNECTION + "\n.ring_reset_n         (ring_reset_n),")]

MUTANTS = [
    Mutant("reset_value", "the bit resets to 1", "open_idle",
           [edit("core_registers.sv", GATE, "gates_open <= 1'b1;")]),
    Mutant("kept_by_core_reset", "a core reset clears the bit only before it is first set", "resets",
           [edit("core_registers.sv", RESET, "if (!reset_n && gates_open !== 1'b1) begin")]),
    Mutant("cleared_by_ring_reset", "a ring reset clears the bit too", "resets",
           RING_PORT + [edit("core_registers.sv", RESET, "if (!reset_n || !ring_reset_n) begin")]),
    Mutant("ring_reset_only", "the ring reset clears the bit instead of the core reset", "resets",
           RING_PORT + [edit("core_registers.sv", RESET, "if (!ring_reset_n) begin")]),
    Mutant("cleared_by_counter_clear", "the counter clear that a write of bit 0 starts also clears the bit",
           "counters", [edit("core_registers.sv", RESET, "if (!reset_n || clear_pending) begin")]),
    Mutant("load_on_read", "reads of CONTROL load the bit", "open_idle",
           [edit("core_registers.sv", DECODE,
                 "assign control_write = core_request && core_request_address == CONTROL;")]),
    Mutant("load_without_request", "the bit follows the held request without its strobe", "resets",
           [edit("core_registers.sv", DECODE,
                 "assign control_write = core_request_write && core_request_address == CONTROL;")]),
    Mutant("load_odd_address", "writes to every odd core address load the bit", "open_idle",
           [edit("core_registers.sv", DECODE,
                 "assign control_write = core_request && core_request_write && core_request_address[0];")]),
    Mutant("load_commit", "writes to TABLE_COMMIT load the bit instead", "open_idle",
           [edit("core_registers.sv", DECODE,
                 "assign control_write = core_request && core_request_write && core_request_address == TABLE_COMMIT;")]),
    Mutant("data_bit_0", "the bit loads data bit 0", "open_idle",
           [edit("core_registers.sv", DATA, "gates_open <= core_request_data[0];")]),
    Mutant("data_bit_2", "the bit loads data bit 2", "open_idle",
           [edit("core_registers.sv", DATA, "gates_open <= core_request_data[2];")]),
    Mutant("data_inverted", "the bit loads data bit 1 inverted", "open_idle",
           [edit("core_registers.sv", DATA, "gates_open <= !core_request_data[1];")]),
    Mutant("set_only", "a write of 0 leaves the bit set", "close",
           [edit("core_registers.sv", DATA, "gates_open <= gates_open || core_request_data[1];")]),
    Mutant("load_with_clear", "the bit loads only when bit 0 is written 1", "open_idle",
           [edit("core_registers.sv", LOAD, "end else if (control_write && core_request_data[0]) begin")]),
    Mutant("load_while_idle", "the bit loads only while the engine is idle", "traffic",
           [edit("core_registers.sv", LOAD, "end else if (control_write && !busy) begin")]),
    Mutant("or_made_and", "the gates' test enable is scan_en && gates_open", "open_idle",
           [edit("render_engine.sv", ENABLE, ".test_enable            (scan_en && gates_open),")]),
    Mutant("bit_dropped", "the gates' test enable is scan_en alone", "open_idle",
           [edit("render_engine.sv", ENABLE, ".test_enable            (scan_en),")]),
    Mutant("scan_en_dropped", "the gates' test enable is gates_open alone", "close",
           [edit("render_engine.sv", ENABLE, ".test_enable            (gates_open),")]),
    Mutant("clear_on_bit_1", "bit 1 clears the counters instead of bit 0", "counters",
           [edit("core_registers.sv", CLEAR, "assign counter_clear = control_write && core_request_data[1];")]),
    Mutant("clear_on_every_write", "every write of CONTROL clears the counters", "counters",
           [edit("core_registers.sv", CLEAR, "assign counter_clear = control_write;")]),
    Mutant("reads_back", "CONTROL reads the bit", "open_idle",
           [edit("core_registers.sv", "CONTROL:         read_data = 32'd0;",
                 "CONTROL:         read_data = {30'd0, gates_open, 1'b0};")]),
]


def fail(message, code=2):
    print(f"patch mutants: {message}", file=sys.stderr)
    sys.exit(code)


def added_lines(patch_path):
    """For each file, its hunks as (new-side lines, indexes of the added ones)."""
    files, hunk, name = {}, None, None
    for line in patch_path.read_text().splitlines():
        if line.startswith("+++ "):
            name = line[4:].split("\t")[0]
            name = name[2:] if name.startswith("b/") else name
            files[name] = []
            hunk = None
        elif line.startswith("@@"):
            hunk = ([], [])
            files[name].append(hunk)
        elif hunk is not None and line[:1] in (" ", "+"):
            if line[0] == "+":
                hunk[1].append(len(hunk[0]))
            hunk[0].append(line[1:])
        elif hunk is not None and line == "":
            hunk[0].append("")
    if not files:
        fail(f"{patch_path} holds no file")
    return files


def locate(patch_files, rtl):
    """Line numbers of the added lines in the copy, by the whole new side of each hunk, which must occur once."""
    located = {}
    for name, hunks in patch_files.items():
        path = rtl / pathlib.Path(name).name
        if not path.is_file():
            fail(f"the patch changes {name}, which the copy {rtl} lacks")
        lines = path.read_text().splitlines()
        located[name] = []
        for new_side, added in hunks:
            starts = [start for start in range(len(lines) - len(new_side) + 1)
                      if lines[start:start + len(new_side)] == new_side]
            if len(starts) != 1:
                fail(f"a hunk of {name} occurs {len(starts)} times in {path}, so the copy does not carry the patch")
            located[name] += [starts[0] + index for index in added]
    return located


def apply(mutant, rtl, located, copy):
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree(rtl, copy)
    texts = {}
    for change in mutant.edits:
        path = copy / pathlib.Path(change.file).name
        if change.file not in located:
            fail(f"mutant {mutant.name}: the patch adds no line to {change.file}")
        lines = texts.setdefault(change.file, path.read_text().splitlines())
        targets = [number for number in located[change.file] if lines[number].strip() == change.line]
        if len(targets) != 1:
            fail(f"mutant {mutant.name}: {len(targets)} added lines of {change.file} read '{change.line}'")
        original = lines[targets[0]]
        indent = original[:len(original) - len(original.lstrip())]
        replaced = "\n".join(indent + part for part in change.replacement.split("\n"))
        if replaced == original:
            fail(f"mutant {mutant.name}: the edit of '{change.line}' changes nothing")
        lines[targets[0]] = replaced
    for name, lines in texts.items():
        (copy / pathlib.Path(name).name).write_text("\n".join(lines) + "\n")


def file_list(design, rtl, bench_files, path):
    rtl_files = [rtl / pathlib.Path(name).name for name in design["files"]]
    macros = sorted((ROOT / "macros").glob("*.sv"))
    files = rtl_files + macros + [ROOT / "tb/icg_cells.sv"] + bench_files
    for file in files:
        if not file.is_file():
            fail(f"no file {file}")
    path.write_text("".join(f"{file}\n" for file in files))


def run_bench(runner, files, top, out, runs, seconds, period):
    command = [str(runner), "--files", str(files), "--top", top, "--out", str(out), "--seconds", str(seconds),
               "--threads", "4", "--period", f"{period:g}"]
    for run in runs:
        command += ["--run", run]
    done = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if done.returncode != 0:
        sys.stderr.write(done.stderr)
        fail(f"the runs of {top} in {out} could not start (exit {done.returncode})")
    verdicts = {}
    for line in done.stdout.splitlines():
        words = line.split(" ", 3)
        if len(words) >= 3 and words[0] == "run" and words[2] in ("pass", "fail"):
            verdicts[words[1]] = (words[2], words[3] if len(words) > 3 else "")
    names = [",".join(word.lstrip("+") for word in run.split()) for run in runs]
    if sorted(verdicts) != sorted(names):
        fail(f"the runs of {top} in {out} gave verdicts for {sorted(verdicts)}, not {sorted(names)}")
    return {f"{top}:{name}": verdicts[name] for name in names}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="gate_control/design.json")
    parser.add_argument("--rtl", default="build/gate_control/rtl", help="the level's RTL copy")
    parser.add_argument("--patch", default="eco/gates_open.patch")
    parser.add_argument("--bench", default="build/gate_control/tb/gates_open_tb.sv")
    parser.add_argument("--bench-top", default="gates_open_tb")
    parser.add_argument("--bench-run", action="append", required=True, help="plusargs of one extra bench run")
    parser.add_argument("--locked-test", action="append", default=[], help="a test of the locked bench to run")
    parser.add_argument("--out", default="build/gate_control/mutants")
    parser.add_argument("--runner", default="tools/patch_mutants.sh")
    parser.add_argument("--only", action="append", default=[], help="run this mutant alone")
    args = parser.parse_args()

    design_path = ROOT / args.design
    if not design_path.is_file():
        fail(f"no design description {args.design}")
    design = json.loads(design_path.read_text())
    rtl, patch, bench, runner = (ROOT / path for path in (args.rtl, args.patch, args.bench, args.runner))
    for path in (patch, bench, runner):
        if not path.is_file():
            fail(f"no file {path}")
    if not rtl.is_dir():
        fail(f"no RTL copy {rtl}")
    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)

    locked = design["bench"]
    locked_runs = []
    for test in args.locked_test:
        matches = [line for line in locked["plusargs"] if f"+test={test}" in line.split()]
        if len(matches) != 1:
            fail(f"{len(matches)} runs of test {test} in the locked bench")
        locked_runs += matches
    locked_files = [ROOT / name for name in locked["files"]]
    period = float(design["clocks"][0]["period_ns"])
    seconds = int(locked["seconds"])

    located = locate(added_lines(patch), rtl)
    mutants = [mutant for mutant in MUTANTS if not args.only or mutant.name in args.only]
    if args.only and len(mutants) != len(set(args.only)):
        fail(f"no mutant named {sorted(set(args.only) - {mutant.name for mutant in MUTANTS})}")

    def run_all(name, copy):
        folder = out / name
        file_list(design, copy, [bench], folder / "bench.f")
        verdicts = run_bench(runner, folder / "bench.f", args.bench_top, folder / "bench", args.bench_run, seconds,
                             period)
        if locked_runs:
            file_list(design, copy, locked_files, folder / "locked.f")
            verdicts |= run_bench(runner, folder / "locked.f", locked["top"], folder / "locked", locked_runs,
                                  seconds, period)
        return verdicts

    # the unmutated copy must pass every run
    (out / "unmutated").mkdir(exist_ok=True)
    baseline = run_all("unmutated", rtl)
    bad = [f"{run} ({reason})" for run, (verdict, reason) in baseline.items() if verdict != "pass"]
    for run in baseline:
        print(f"unmutated: {run} {baseline[run][0]}")
    if bad:
        fail(f"the unmutated copy fails {', '.join(bad)}", 1)

    rows = []
    kills = {run: 0 for run in baseline}
    survivors = []
    for mutant in mutants:
        copy = out / mutant.name / "rtl"
        apply(mutant, rtl, located, copy)
        verdicts = run_all(mutant.name, copy)
        killers = [run for run, (verdict, _) in verdicts.items() if verdict == "fail"]
        for run in killers:
            kills[run] += 1
        if not killers:
            survivors.append(mutant.name)
        meant = f"{args.bench_top}:test={mutant.meant_for}"
        caught_as_meant = any(run.startswith(meant + ",") or run == meant for run in killers)
        rows.append((mutant.name, mutant.change, mutant.meant_for, "yes" if caught_as_meant else "no",
                     " ".join(killers) or "none"))
        print(f"{mutant.name}: {'killed by ' + ', '.join(killers) if killers else 'SURVIVED'}"
              f"{'' if caught_as_meant or not killers else f' (not by its case {mutant.meant_for})'}")
        for run in killers[:1]:
            print(f"    {run}: {verdicts[run][1]}")

    with open(out / "summary.tsv", "w") as stream:
        stream.write("mutant\tchange\tcase\tcaught by its case\tfailing runs\n")
        for row in rows:
            stream.write("\t".join(row) + "\n")
    print(f"patch mutants: {len(mutants) - len(survivors)} of {len(mutants)} killed; summary in {out / 'summary.tsv'}")
    for run, count in kills.items():
        print(f"    {run} kills {count}")

    idle = [run for run, count in kills.items() if count == 0 and run.startswith(args.bench_top + ":")]
    if survivors:
        fail(f"{len(survivors)} mutants survive every run: {', '.join(survivors)}", 1)
    if idle and not args.only:
        fail(f"runs of the extra bench that kill no mutant, so their checks are not seen to fail: {', '.join(idle)}", 1)
    print("patch mutants: pass")


if __name__ == "__main__":
    main()
