import argparse
import os
import re
import shutil
import subprocess
import sys

TEMPLATE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "eqcheck_job.yaml")
UNKNOWN_KINDS = {"x", "undriven", "full_case", "parallel_case"}
PHYSICAL_CELLS = re.compile(r"^\s*((?:TAPCELL|FILLER|DECAP)\w*)\s", re.M)


def remove_output_ports(text, top, ports):
    header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit(f"eqcheck_run: no module {top} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
        text, count = declaration.subn(r"\1wire\2", text, count=1)
        if count == 0:
            sys.exit(f"eqcheck_run: the netlist has no output {port}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--constant", action="append", default=["scan_en=0"],
                        help="an input held at a value, as NAME=VALUE")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=1800)
    parser.add_argument("sources", nargs="+")
    arguments = parser.parse_args()

    # WORK FOLDER
    # The checker refuses paths through symbolic links and inputs in its own
    # folder, so it runs in the real folder with its inputs one level below.
    folder = os.path.realpath(arguments.folder)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(os.path.join(folder, "ref"))
    os.makedirs(os.path.join(folder, "net"))
    shutil.copytree(arguments.stages, os.path.join(folder, "stages"))

    # REFERENCE
    command = ["gatesyn", "ref", "--top", arguments.top, "-o", os.path.join(folder, "ref", "ref.v"),
               "--findings", os.path.join(folder, "ref", "findings.txt")]
    for library in arguments.liberty:
        command += ["--lib", library]
    for box in arguments.blackbox:
        command += ["--blackbox", box]
    for port in arguments.remove_port:
        command += ["--remove-port", port]
    command += [os.path.abspath(source) for source in arguments.sources]
    subprocess.run(command, check=True)

    # NETLIST
    with open(arguments.netlist) as handle:
        netlist = handle.read()
    if arguments.remove_port:
        netlist = remove_output_ports(netlist, arguments.top, arguments.remove_port)
    with open(os.path.join(folder, "net", "net.v"), "w") as handle:
        handle.write(netlist)

    # PHYSICAL CELLS
    # Taps, fill and decaps of a placed netlist carry no logic.
    physical = sorted(set(PHYSICAL_CELLS.findall(netlist)))

    # UNKNOWN VALUES
    # An x that the RTL leaves open may take any value in the netlist, and the
    # findings say whether the RTL has one.
    golden_x = "free"
    with open(os.path.join(folder, "ref", "findings.txt")) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] in UNKNOWN_KINDS:
                print(f"eqcheck_run: reference finding: {line.strip()}")
                golden_x = "dont_care"

    # JOB
    with open(TEMPLATE) as handle:
        job = handle.read().format(
            top=arguments.top,
            liberty=", ".join(f"'{os.path.realpath(library)}'" for library in arguments.liberty),
            golden_x=golden_x,
            clocks=", ".join(f"'{clock}'" for clock in arguments.clock),
            control_rule="off" if len(arguments.clock) > 1 else "on",
            budget=arguments.budget,
            threads=arguments.threads,
            constants=", ".join(f"{name}: {value}" for name, value in
                                dict(item.split("=", 1) for item in arguments.constant).items()),
        )
    if physical:
        job += "ignored_cells: [" + ", ".join(f"'{cell}'" for cell in physical) + "]\n"
    with open(os.path.join(folder, "job.yaml"), "w") as handle:
        handle.write(job)

    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=folder)
    verdict = "equivalent" if result.returncode == 0 else f"not proved (exit {result.returncode})"
    print(f"eqcheck_run: {arguments.top}: {verdict}")
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
