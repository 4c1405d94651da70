#!/usr/bin/env python3
"""Prove a netlist of the render engine equal to its RTL with eqcheck."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
LIBRARY_GROUPS = ["INVBUF_{}_SS_nldm_220122.lib.gz", "SIMPLE_{}_SS_nldm_211120.lib.gz", "AO_{}_SS_nldm_211120.lib.gz",
                  "OA_{}_SS_nldm_211120.lib.gz", "SEQ_{}_SS_nldm_220123.lib"]
THRESHOLDS = ["LVT", "SLVT", "RVT"]
RESET_ROUNDS = 4
COPY = re.compile(r"^\s*\w+\s+\\?\S+_clone\d+\s*\(", re.M)
SCAN_ENABLE = "scan_en"
SCAN_OUTPUT = "scan_out"


class Stop(Exception):
    def __init__(self, reason, code=3):
        super().__init__(reason)
        self.code = code


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def need(path, what):
    if not Path(path).exists():
        raise Stop(f"missing {what}: {path}")
    return Path(path)


def last_line(path):
    lines = [line for line in Path(path).read_text(errors="replace").splitlines() if line.strip()]
    return lines[-1].strip() if lines else "no output"


# the candidate without the scan outputs, which the reference lacks
def drop_output(netlist, top, port):
    text = netlist.read_text()
    header = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\);", text, re.S)
    if not header:
        raise Stop(f"no module header in {netlist}")
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        raise Stop(f"the netlist has no port {port}, so --scan does not fit it")
    ports.remove(port)
    text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
    text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?{re.escape(port)}\s*;)", r"\1wire\2", text,
                          count=1, flags=re.M)
    if count != 1:
        raise Stop(f"no output declaration of {port} in {netlist}")
    netlist.write_text(text)


# A register built from a spare cell in metal keeps the spare's name. The copy for the proof gives it the name
# of the RTL register that it implements, which guides the search and is not believed by it.
def rename_instance(netlist, rename):
    old, separator, new = rename.partition("=")
    if not separator or not old or not new:
        raise Stop(f"--rename takes INSTANCE=NAME, not {rename}")
    text = netlist.read_text()
    escaped = "\\" + new + " " if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", new) else new
    text, count = re.subn(rf"^(\s*\w+\s+){re.escape(old)}(\s*\()", lambda match: match[1] + escaped + match[2], text,
                          flags=re.M)
    if count != 1:
        raise Stop(f"{count} instances named {old} in {netlist}")
    netlist.write_text(text)
    print(f"eqcheck: {old} proved as {new}")


def run(arguments):
    design = json.loads(need(ROOT / arguments.design, "design description").read_text())
    top = design["top"]
    sources = [need(ROOT / name, "RTL file") for name in design["files"]]
    macros = design.get("macros", [])
    models = [need(ROOT / "macros" / f"{macro}.sv", "macro model") for macro in macros]
    libraries = [need(PLATFORM / "lib" / "NLDM" / f"asap7sc7p5t_{group.format(vt)}", "library")
                 for vt in THRESHOLDS for group in LIBRARY_GROUPS]
    macro_libraries = [need(PLATFORM / "lib" / "NLDM" / f"{macro}.lib", "macro library") for macro in macros]
    netlist = need(Path(arguments.netlist).resolve(), "netlist")
    stages = need(Path(arguments.stages).resolve(), "stages folder")
    need(stages / "ladder.txt", "stage list")
    for program in ("gatesyn", "eqcheck"):
        if shutil.which(program) is None:
            raise Stop(f"{program} is not on PATH")

    # fresh working folder on the real path
    if not re.fullmatch(r"[A-Za-z0-9][A-Za-z0-9_.-]*", arguments.name):
        raise Stop(f"bad run name {arguments.name}")
    work = (ROOT / "build").resolve() / "eqcheck" / arguments.name
    if work.is_symlink():
        raise Stop(f"{work} is a symbolic link")
    if work in netlist.parents or work in stages.parents or work == stages:
        raise Stop(f"the inputs lie in the working folder {work}: choose another --name")
    if work.exists():
        if any(work.iterdir()) and not (work / "job.yaml").exists():
            raise Stop(f"{work} holds files of another run: choose another --name")
        shutil.rmtree(work)
    inputs = work / "in"
    inputs.mkdir(parents=True)

    # candidate and stages, one folder below the working folder
    candidate = inputs / "net.v"
    if arguments.bad:
        script = need(Path(arguments.bad).resolve(), "script for the bad case")
        changed = subprocess.run([sys.executable, str(script), str(netlist), str(candidate)],
                                 capture_output=True, text=True)
        (work / "bad.log").write_text(changed.stdout + changed.stderr)
        if changed.returncode != 0 or not candidate.is_file():
            raise Stop(f"{script.name} failed: {last_line(work / 'bad.log')}")
    else:
        shutil.copyfile(netlist, candidate)
    if arguments.scan:
        drop_output(candidate, top, SCAN_OUTPUT)
    for rename in arguments.rename:
        rename_instance(candidate, rename)
    if arguments.merge_copies:
        unmerged = work / "unmerged.v"
        candidate.replace(unmerged)
        merged = subprocess.run([sys.executable, str(ROOT / "scripts" / "merge_clones.py"), str(unmerged), str(candidate)],
                                capture_output=True, text=True)
        (work / "merge.log").write_text(merged.stdout + merged.stderr)
        if merged.returncode != 0 or not candidate.is_file():
            raise Stop(f"register copies not merged: {last_line(work / 'merge.log')}")
        print(f"eqcheck: {last_line(work / 'merge.log')}")
    shutil.copytree(stages, inputs / "stages")

    # reference: the RTL's, or a synthesized netlist of it whose registers the candidate's pair with one to one
    reference = inputs / "ref.v"
    if arguments.golden:
        shutil.copyfile(need(Path(arguments.golden).resolve(), "golden netlist"), reference)
        if arguments.scan:
            drop_output(reference, top, SCAN_OUTPUT)
        return prove(arguments, work, top, design, libraries + macro_libraries, candidate,
                     ["registers: paired", "clock_gates: as_enables"])
    command = ["gatesyn", "ref", "--top", top, "-o", str(reference), "--findings", str(inputs / "ref.findings"),
               "--threads", str(arguments.threads)]
    for library in libraries:
        command += ["--lib", str(library)]
    for macro in macros:
        command += ["--blackbox", macro]
    if arguments.scan:
        command += ["--remove-port", SCAN_OUTPUT]
    command += [str(path) for path in sources + models]
    with open(work / "ref.log", "w") as log:
        written = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if written.returncode != 0 or not reference.is_file():
        raise Stop(f"reference not written: {last_line(work / 'ref.log')}")
    findings = (inputs / "ref.findings").read_text().split("\n")
    if any(line.split(" ")[0] == "stop" for line in findings):
        raise Stop(f"reference refused, see {inputs / 'ref.findings'}")

    return prove(arguments, work, top, design, libraries + macro_libraries, candidate,
                 ["mode: replace", "golden_x: free", "coarse_cells: true"])


def prove(arguments, work, top, design, libraries, candidate, claim):
    # job
    # The macros come from their Liberty rather than from ref.v.boxes: the stages need them defined,
    # and eqcheck refuses a box that shadows a library cell. They are still compared at their pins.
    clocks = [clock["port"] for clock in design["clocks"]]
    job = [
        "input_paths:",
        "  - in/ref.v",
        "  - in/net.v",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: {quoted(libraries)}",
        *claim,
        f"clock: {quoted(clocks)}",
        "hints: ['in/stages']",
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.wall}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    if len(clocks) > 1:
        job.append("control_rule: off")
    if arguments.scan:
        job.append(f"constants: {{{SCAN_ENABLE}: 0}}")
    # A copy of a broadcast register shares its register's D and clock, so the two hold the same
    # value after one tick of the gated clock, which the core reset opens. A netlist that still holds
    # copies is therefore proved from a reset held for some rounds of every clock, and one without
    # from any power-up state.
    copies = len(COPY.findall(candidate.read_text()))
    if copies or arguments.from_reset:
        resets = [design["reset"]] + design.get("more_resets", [])
        levels = ", ".join(f"{reset['port']}: {0 if reset['active'] == 'low' else 1}" for reset in resets)
        job += [f"reset: {{{levels}}}", f"reset_cycles: {RESET_ROUNDS}", "settle_on: each_clock"]
        print(f"eqcheck: {copies} register copies in the netlist, and the proof starts from a reset")
    (work / "job.yaml").write_text("\n".join(job) + "\n")

    # proof
    start = time.monotonic()
    try:
        with open(work / "run.log", "w") as log:
            proof = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work, stdout=log,
                                   stderr=subprocess.STDOUT, timeout=arguments.wall + 300)
    except subprocess.TimeoutExpired:
        raise Stop(f"no answer: eqcheck ran past its budget of {arguments.wall} s", 2)
    seconds = time.monotonic() - start
    return judge(work, proof.returncode, seconds, arguments.bad is not None)


def judge(work, code, seconds, bad):
    try:
        report = json.loads((work / "report.json").read_text())
    except (OSError, ValueError):
        raise Stop(f"eqcheck exit {code} without a report: {last_line(work / 'run.log')}", code or 3)
    verdict = report.get("verdict", "?")
    comparison = report.get("comparison") or {}
    differences = comparison.get("differences_found", 0)
    where = f"{work}, {seconds:.0f} s"

    if bad:
        if code == 1 and differences:
            print(f"eqcheck: the changed netlist differs as it should, {report.get('why', '')} ({where})")
            return 0
        raise Stop(f"the changed netlist was not found different: exit {code}, {verdict}, {where}", 1)

    if code == 0 and verdict == "EQUIVALENT":
        points = comparison.get("compare_points_compared", "?")
        assumes = "; ".join(report.get("assumes", []))
        print(f"eqcheck: EQUIVALENT, {points} points ({where}); assumes {assumes}")
        return 0
    why = report.get("why") or "; ".join(str(reason) for reason in report.get("reasons", [])) \
        or last_line(work / "run.log")
    raise Stop(f"eqcheck exit {code}, {verdict}: {why} ({where})", code or 3)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("netlist")
    parser.add_argument("stages")
    parser.add_argument("--name", help="working folder under build/eqcheck (synth, scan or bad by default)")
    parser.add_argument("--design", default="design.json", help="design description with the top and the RTL files")
    parser.add_argument("--scan", action="store_true", help=f"hold {SCAN_ENABLE} at 0 and leave {SCAN_OUTPUT} out")
    parser.add_argument("--wall", type=int, default=1800, help="budget in seconds")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--bad", metavar="SCRIPT", help="change the netlist by SCRIPT IN OUT and expect a difference")
    parser.add_argument("--golden", metavar="NETLIST",
                        help="prove against this synthesized netlist of the RTL, register by register, not the RTL")
    parser.add_argument("--from-reset", action="store_true",
                        help="prove from a reset held for some rounds of every clock, not from any power-up state")
    parser.add_argument("--rename", action="append", default=[], metavar="INSTANCE=NAME",
                        help="give an instance of the netlist another name in the copy that is proved")
    parser.add_argument("--merge-copies", action="store_true",
                        help="replace each register copy by a buffer from its register before the proof")
    arguments = parser.parse_args()
    if arguments.name is None:
        arguments.name = "bad" if arguments.bad else "scan" if arguments.scan else "synth"
    try:
        return run(arguments)
    except Stop as stop:
        print(f"eqcheck: {stop}", file=sys.stderr)
        return stop.code
    except OSError as error:
        print(f"eqcheck: {error}", file=sys.stderr)
        return 3


if __name__ == "__main__":
    sys.exit(main())
