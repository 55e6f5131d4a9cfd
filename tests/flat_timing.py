import argparse
import concurrent.futures
import json
import os
import pathlib
import re
import shlex
import subprocess
import sys
import time

from report import Report, read_pending, sha256

PARTITION_LEVELS = ("swf_port_group", "swf_planes")


def pairs(entries, option):
    found = {}
    for entry in entries:
        if "=" not in entry:
            raise SystemExit(f"{option} takes LEVEL=PATH, not {entry}")
        level, path = entry.split("=", 1)
        found[level] = path
    return found


def partition_instances(top_netlist):
    """Instances of the hardened partitions in the top's netlist, by level."""
    found = {}
    with open(top_netlist) as handle:
        for line in handle:
            match = re.match(r"\s*(swf_port_group|swf_planes)\s+(\\?\S+)\s*\(", line)
            if match:
                found[match.group(2).lstrip("\\")] = match.group(1)
    return found


def read_summary(path):
    figures = {}
    if not path.exists():
        return figures
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields and fields[0]:
            figures[fields[0]] = fields[1:]
    return figures


def number(figures, name):
    try:
        return float(figures[name][0])
    except (KeyError, IndexError, ValueError):
        return None


def main():
    parser = argparse.ArgumentParser(description="Time the slice flat, every level's netlist with its parasitics.")
    parser.add_argument("--out", required=True)
    parser.add_argument("--session", required=True, help="timing session command: it takes LOG, inputs in FLAT_* variables")
    parser.add_argument("--top", default="swf_slice")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=FILE")
    parser.add_argument("--parasitics", action="append", default=[], metavar="LEVEL=FILE",
                        help="SPEF of a level, with {corner} standing for the corner's name")
    parser.add_argument("--report", action="append", default=[], metavar="LEVEL=FILE",
                        help="the level's sign-off report, whose inputs must still match the layout")
    parser.add_argument("--layout", action="append", default=[], metavar="LEVEL=FILE",
                        help="the level's final DEF, as the sign-off report names it")
    parser.add_argument("--sdc", default="constraints/{top}_{mode}.sdc")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--reserve-ps", type=float, default=200.0,
                        help="slack that the forward half of the loop keeps for the next revision at the slow corner")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--priority-registers", type=int, default=0,
                        help="priority registers that the planes must hold, whose paths are judged apart")
    parser.add_argument("--pending")
    parser.add_argument("--report-name", default="flat_timing",
                        help="first part of every item's key, which a grade makes its own")
    arguments = parser.parse_args()

    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "inputs.json").unlink(missing_ok=True)
    report = Report(arguments.report_name, read_pending(arguments.pending))
    netlists = pairs(arguments.netlist, "--netlist")
    parasitics = pairs(arguments.parasitics, "--parasitics")
    reports = pairs(arguments.report, "--report")
    layouts = pairs(arguments.layout, "--layout")
    levels = [*PARTITION_LEVELS, arguments.top]

    # INPUTS
    ready = True
    for level in levels:
        path = netlists.get(level)
        if not path or not pathlib.Path(path).is_file():
            report.item(f"{level}/netlist", False, f"no netlist at {path}", may_pend=False)
            ready = False
    if not ready:
        return report.finish()
    instances = partition_instances(netlists[arguments.top])
    counts = {level: sum(1 for value in instances.values() if value == level) for level in PARTITION_LEVELS}
    report.item("partitions", counts == {"swf_port_group": 4, "swf_planes": 1},
                f"the top holds {counts['swf_port_group']} port groups and {counts['swf_planes']} planes", may_pend=False)

    stamps = {level: {"netlist": netlists[level], "sha256": sha256(netlists[level])} for level in levels}
    complete_parasitics = True
    for corner in arguments.corners:
        for level in levels:
            pattern = parasitics.get(level)
            path = pattern.format(corner=corner) if pattern else None
            ok = bool(path) and pathlib.Path(path).is_file()
            complete_parasitics &= ok
            report.item(f"{level}/parasitics_{corner}", ok, f"SPEF {path}" if ok else
                        f"no parasitics at {path}, so the timing below leaves out every wire", may_pend=False)
    for level, path in reports.items():
        layout = layouts.get(level)
        if not pathlib.Path(path).is_file():
            report.item(f"{level}/signoff_report", False, f"no sign-off report at {path}", may_pend=False)
            complete_parasitics = False
            continue
        data = json.loads(pathlib.Path(path).read_text())
        recorded = data.get("inputs", {}).get(layout) if layout else None
        if layout and pathlib.Path(layout).is_file() and recorded is not None:
            fresh = recorded == sha256(layout)
            report.item(f"{level}/signoff_report", fresh, f"{path} was run on the present {layout}" if fresh else
                        f"{path} was run on another {layout}, so its netlist and parasitics are stale", may_pend=False)
            complete_parasitics &= fresh
        else:
            report.item(f"{level}/signoff_report", False, f"{path} records no hash of {layout}", may_pend=False)
            complete_parasitics = False

    # SESSIONS, ONE A MODE AND CORNER
    def session(mode, corner):
        folder = out / f"{mode}_{corner}"
        folder.mkdir(parents=True, exist_ok=True)
        for stale in ("summary.tsv", "port_clocks.tsv"):
            (folder / stale).unlink(missing_ok=True)
        entries = []
        for level in PARTITION_LEVELS:
            path = parasitics.get(level, "").format(corner=corner)
            if path and pathlib.Path(path).is_file():
                entries += [f"{instance}={path}" for instance, value in sorted(instances.items()) if value == level]
        top_path = parasitics.get(arguments.top, "").format(corner=corner)
        if top_path and pathlib.Path(top_path).is_file():
            entries.append(f".={top_path}")
        environment = dict(os.environ, FLAT_CORNER=corner, FLAT_MODE=mode, FLAT_OUT=str(folder), FLAT_TOP=arguments.top,
                           FLAT_SDC=arguments.sdc.format(top=arguments.top, mode=mode),
                           FLAT_NETLISTS=" ".join(netlists[level] for level in levels),
                           FLAT_PARASITICS=" ".join(entries))
        log = folder / "session.log"
        start = time.time()
        result = subprocess.run(shlex.split(arguments.session) + [str(log)], env=environment, stdin=subprocess.DEVNULL)
        return mode, corner, result.returncode, time.time() - start, log, read_summary(folder / "summary.tsv")

    runs = [(mode, corner) for mode in arguments.modes for corner in arguments.corners]
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda run: session(*run), runs))

    # JUDGEMENT
    table = []
    for mode, corner, status, seconds, log, figures in results:
        name = f"{mode}/{corner}"
        if status != 0 or figures.get("complete") != ["yes"]:
            text = log.read_text(errors="replace") if log.exists() else ""
            errors = [line for line in text.splitlines() if re.search(r"error", line, flags=re.I)]
            last = errors[-1] if errors else (text.splitlines()[-1] if text.strip() else "no output")
            report.item(f"{name}/session", False, f"exit {status} after {seconds:.0f} s: {last[:160]}, log {log}",
                        may_pend=False)
            continue
        report.item(f"{name}/session", True, f"{figures['instances'][0]} instances timed in {seconds:.0f} s")
        unannotated = number(figures, "unannotated_drivers")
        renamed = number(figures, "renamed_unannotated_nets")
        if unannotated is None or renamed is None:
            report.item(f"{name}/annotation", False, f"the session reported no annotation counts, log {log}",
                        may_pend=False)
        else:
            examples = figures["unannotated_drivers"][1:4]
            report.item(f"{name}/annotation", unannotated == 0, f"{unannotated:.0f} drivers without parasitics"
                        + (f", such as {' '.join(examples)}" if examples else ""), may_pend=False)
            examples = figures["renamed_unannotated_nets"][1:4]
            report.item(f"{name}/renamed_nets", renamed == 0,
                        f"{renamed:.0f} nets that the netlist renamed and the SPEF names otherwise"
                        + (f", such as {' '.join(examples)}" if examples else ""))
            floating = number(figures, "floating_drivers")
            if floating is None:
                report.item(f"{name}/floating_drivers", False, f"the session reported no count of floating drivers, log {log}",
                            may_pend=False)
            elif floating:
                print(f"NOTE {name}: {floating:.0f} output pins drive no net or a net without loads, and need no parasitics, such as "
                      + " ".join(figures["floating_drivers"][1:4]))
        for side in ("setup", "hold"):
            values = figures.get(f"{side}_worst_ps")
            slack = number(figures, f"{side}_worst_ps")
            total = number(figures, f"{side}_total_negative_ps")
            if slack is None or total is None:
                report.item(f"{name}/{side}", False, f"the session reported no {side} slack, log {log}", may_pend=False)
                continue
            report.item(f"{name}/{side}", slack >= 0.0,
                        f"worst {slack:.1f} ps, total {total:.1f} ps, {values[1]} -> {values[2]}")
        for half in ("forward", "backward"):
            setup = number(figures, f"loop_{half}_setup_ps")
            hold = number(figures, f"loop_{half}_hold_ps")
            if setup is None or hold is None:
                report.item(f"{name}/loop_{half}", False, f"the session reported no {half} loop path", may_pend=False)
                continue
            table.append((mode, corner, half, setup, hold, figures[f"loop_{half}_setup_ps"][1:]))
            need = arguments.reserve_ps if half == "forward" and mode == "func" and corner == arguments.corners[0] else 0.0
            what = f" is the margin for the next revision, which needs {need:.0f} ps" if need else ""
            report.item(f"{name}/loop_{half}", setup >= need and hold >= 0.0,
                        f"setup slack {setup:.1f} ps{what}, hold slack {hold:.1f} ps, "
                        f"worst {' -> '.join(figures[f'loop_{half}_setup_ps'][1:])}")
        setup = number(figures, "payload_setup_ps")
        hold = number(figures, "payload_hold_ps")
        if setup is None or hold is None:
            report.item(f"{name}/payload", False, f"the session reported no payload path through the planes, log {log}",
                        may_pend=False)
        else:
            table.append((mode, corner, "payload", setup, hold, figures["payload_setup_ps"][1:]))
            report.item(f"{name}/payload", setup >= 0.0 and hold >= 0.0,
                        f"setup slack {setup:.1f} ps, hold slack {hold:.1f} ps, "
                        f"worst {' -> '.join(figures['payload_setup_ps'][1:])}")
        if arguments.priority_registers:
            count = number(figures, "priority_registers")
            setup = number(figures, "priority_setup_ps")
            hold = number(figures, "priority_hold_ps")
            if count != arguments.priority_registers or setup is None or hold is None:
                report.item(f"{name}/priority_path", False, f"the session found {count} priority registers, not "
                            f"{arguments.priority_registers}, or no path from them, log {log}", may_pend=False)
            else:
                table.append((mode, corner, "priority", setup, hold, figures["priority_setup_ps"][1:]))
                report.item(f"{name}/priority_path", setup >= 0.0 and hold >= 0.0,
                            f"{count:.0f} registers, setup slack {setup:.1f} ps, hold slack {hold:.1f} ps, "
                            f"worst {' -> '.join(figures['priority_setup_ps'][1:])}")
        registers = number(figures, "port_registers")
        report.item(f"{name}/port_clocks", bool(registers), f"{registers:.0f} port registers with their clock arrival",
                    may_pend=False)

    if table:
        print("")
        print(f"{'mode':6} {'corner':6} {'half':9} {'setup ps':>9} {'hold ps':>8}  worst setup path")
        for mode, corner, half, setup, hold, ends in table:
            print(f"{mode:6} {corner:6} {half:9} {setup:9.1f} {hold:8.1f}  {' -> '.join(ends)}")
        print("")

    (out / "inputs.json").write_text(json.dumps({"levels": stamps, "parasitics": complete_parasitics,
                                                  "corners": arguments.corners, "modes": arguments.modes}, indent=1))
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
