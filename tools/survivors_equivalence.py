import argparse
import os
import shutil
import subprocess
import sys

JOB = """input_paths:
  - ['ref/ref.v', 'ref/ref.v.boxes']
  - ['net/net.v', 'ref/ref.v.boxes']
verilog_design1_top: '{top}'
verilog_design2_top: '{top}'
liberty_files: [{liberty}]
coarse_cells: true
golden_x: free
registers: free
mode: reset
clock: [{clocks}]
reset: {{{resets}}}
reset_cycles: {reset_cycles}
control_rule: off
crossings: best_effort
constants: {{{constants}}}
budget_wall_s: {budget}
threads: {threads}
report_json: 'report.json'
log_file: 'eqcheck.log'
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--original", required=True, help="folder that holds the unmutated rtl/")
    parser.add_argument("--mutant", required=True, help="folder that holds the mutated rtl/")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--reset", action="append", required=True, help="an input and its active level, NAME=VALUE")
    parser.add_argument("--reset-cycles", type=int, default=8)
    parser.add_argument("--constant", action="append", default=[], help="an input held at a value, NAME=VALUE")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--budget", type=int, default=1800)
    parser.add_argument("--memory", type=int, help="the checker's memory budget in GB")
    parser.add_argument("sources", nargs="+", help="the RTL files, relative to each rtl/ folder's parent")
    arguments = parser.parse_args()

    # WORK FOLDER
    # The checker refuses paths through symbolic links and inputs in its own
    # folder, so it runs in the real folder with its inputs one level below.
    folder = os.path.realpath(arguments.folder)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(os.path.join(folder, "ref"))
    os.makedirs(os.path.join(folder, "net"))
    libraries = []
    for library in arguments.liberty:
        libraries += ["--lib", os.path.realpath(library)]

    # REFERENCE OF THE UNMUTATED RTL
    subprocess.run(["gatesyn", "ref", "--top", arguments.top, *libraries, "-o", os.path.join(folder, "ref", "ref.v"),
                    "--findings", os.path.join(folder, "ref", "findings.txt"),
                    *[os.path.join(os.path.realpath(arguments.original), source) for source in arguments.sources]],
                   check=True)

    # NETLIST OF THE MUTANT
    # Registers keep their polarity, so that the checker can pair most of them.
    with open(os.path.join(folder, "net", "synthesis.log"), "w") as log:
        subprocess.run(["gatesyn", "--top", arguments.top, *libraries, "--threads", str(arguments.threads),
                        "--same-polarity", "-o", os.path.join(folder, "net", "net.v"),
                        *[os.path.join(os.path.realpath(arguments.mutant), source) for source in arguments.sources]],
                       stdout=log, stderr=subprocess.STDOUT, check=True)

    # JOB
    # Both designs start from the reset and every input is free after it, so
    # a pass covers every sequence at the ports, later resets included.
    with open(os.path.join(folder, "job.yaml"), "w") as handle:
        handle.write(JOB.format(
            top=arguments.top,
            liberty=", ".join(f"'{os.path.realpath(library)}'" for library in arguments.liberty),
            clocks=", ".join(f"'{clock}'" for clock in arguments.clock),
            resets=", ".join(f"{name}: {value}" for name, value in (item.split("=", 1) for item in arguments.reset)),
            reset_cycles=arguments.reset_cycles,
            constants=", ".join(f"{name}: {value}" for name, value in (item.split("=", 1) for item in arguments.constant)),
            budget=arguments.budget,
            threads=arguments.threads,
        ))
        if arguments.memory:
            handle.write(f"budget_rss_gb: {arguments.memory}\n")

    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=folder)
    verdicts = {0: "equivalent", 1: "not equivalent"}
    print(f"survivors_equivalence: {arguments.top}: {verdicts.get(result.returncode, 'no answer')} "
          f"(exit {result.returncode})")
    return result.returncode


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (subprocess.CalledProcessError, OSError) as error:
        # A failed step is reported apart from the checker's own exits 0 and 1.
        print(f"survivors_equivalence: the check could not run: {error}")
        sys.exit(5)
