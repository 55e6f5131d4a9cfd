import argparse
import json
import pathlib
import re
import shlex
import subprocess
import sys
import time

BENCH = "tests/swf_slice_xcheck_tb.sv"
TOP = "swf_slice_xcheck_tb"


def main():
    parser = argparse.ArgumentParser(description="Run the four-state reset check on the RTL and on netlists of the slice.")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulate", required=True, help="simulator command: it takes [--rtl] TOP LOG SOURCE...")
    parser.add_argument("--design", help="design file whose RTL is run")
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=FILE",
                        help="run FILE in place of one RTL file")
    parser.add_argument("--netlists", action="append", nargs="+", default=[], metavar=("NAME", "FILE"),
                        help="a run on netlists: its name, then the top's netlist and the partitions'")
    arguments = parser.parse_args()

    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    passed = 0
    failed = 0

    def item(name, ok, detail):
        nonlocal passed, failed
        print(f"{'PASS' if ok else 'FAIL'} xcheck/{name}: {detail}")
        if ok:
            passed += 1
        else:
            failed += 1

    runs = []
    if arguments.design:
        try:
            files = json.loads(pathlib.Path(arguments.design).read_text())["files"]
        except (OSError, ValueError, KeyError) as error:
            item("rtl", False, f"{arguments.design} cannot be read: {error}")
            files = None
        if files is not None:
            replaced = dict(entry.split("=", 1) for entry in arguments.replace)
            unknown = [name for name in replaced if name not in files]
            if unknown:
                item("rtl", False, f"the design has no file {', '.join(unknown)} to replace")
            else:
                runs.append(("rtl", ["--rtl"], [replaced.get(name, name) for name in files]))
    for entry in arguments.netlists:
        if len(entry) < 2:
            item(entry[0], False, "no netlist named")
            continue
        runs.append((entry[0], [], entry[1:]))
    if not runs:
        item("runs", False, "nothing to run")

    for name, options, sources in runs:
        missing = [path for path in sources if not pathlib.Path(path).is_file()]
        if missing:
            item(name, False, f"missing {', '.join(missing)}")
            continue
        log = out / f"{name}.log"
        command = shlex.split(arguments.simulate) + options + [TOP, str(log), *sources, BENCH]
        start = time.time()
        result = subprocess.run(command, stdin=subprocess.DEVNULL)
        seconds = time.time() - start
        text = log.read_text(errors="replace") if log.exists() else ""
        figures = dict(re.findall(r"^FIGURE (\w+) (\d+)$", text, flags=re.M))
        needed = ("checked_cycles", "unknown_samples", "cells_sent", "cells_delivered")
        summary = ", ".join(f"{key} {figures.get(key, '?')}" for key in needed)
        verdict = re.findall(r"^XCHECK (PASS|FAIL)$", text, flags=re.M)
        if result.returncode != 0 or verdict != ["PASS"] or any(key not in figures for key in needed) or \
                int(figures["checked_cycles"]) == 0:
            first = re.findall(r"^XCHECK cycle .*$|^.*error.*$", text, flags=re.M | re.I)[:5]
            item(name, False, f"exit {result.returncode}, {summary}, {seconds:.0f} s, log {log}")
            for line in first:
                print(f"  {line[:160]}")
            continue
        item(name, True, f"{summary}, {seconds:.0f} s")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
