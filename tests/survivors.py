import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time

CASES = "tests/cases/survivors"
TESTBENCH = "tests/survivors_stress_tb.sv"
MODELS = ["rtl/sim/fakeram7_64x256.sv", "rtl/sim/ICGx1_ASAP7_75t_R.sv"]


def read_cases(path):
    cases = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.split()
            if len(words) not in (2, 3) or words[1] not in ("equal", "differs"):
                sys.exit(f"survivors: {path}:{number}: expected NAME equal|differs [STARTS], read '{line}'")
            starts = words[2].split(",") if len(words) == 3 else ["unknown", "zero", "random"]
            cases.append((words[0], words[1], starts))
    if not cases:
        sys.exit(f"survivors: no cases in {path}")
    return cases


def build_copy(name, folder, files, rename=True):
    # MUTANT COPY
    # The RTL is copied, the case's patch applied, and every module renamed
    # with a _mutant suffix, so that both copies stand in one simulation.
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(os.path.join(folder, "rtl"))
    for source in files:
        shutil.copy(source, os.path.join(folder, "rtl"))
    if name != "unmutated":
        patch = os.path.join(CASES, name + ".patch")
        if not os.path.isfile(patch):
            sys.exit(f"survivors: no patch {patch}")
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d", folder,
                                 "-i", os.path.abspath(patch)], capture_output=True, text=True)
        if result.returncode != 0 or "offset" in result.stdout or "fuzz" in result.stdout:
            sys.exit(f"survivors: {patch} does not apply exactly:\n{result.stdout}{result.stderr}")
    copies = [os.path.join(folder, "rtl", os.path.basename(source)) for source in files]
    changed = [copy for copy, source in zip(copies, files) if open(copy).read() != open(source).read()]
    if (name == "unmutated") != (not changed):
        sys.exit(f"survivors: the copy of {name} changes {len(changed)} files")
    if not rename:
        return copies
    modules = set()
    for copy in copies:
        with open(copy) as handle:
            modules.update(re.findall(r"^module\s+(\w+)", handle.read(), re.M))
    pattern = re.compile(r"\b(" + "|".join(sorted(modules)) + r")\b")
    for copy in copies:
        with open(copy) as handle:
            text = handle.read()
        with open(copy, "w") as handle:
            handle.write(pattern.sub(r"\1_mutant", text))
    return copies


def under(root, paths):
    return list(paths) if root == "." else [os.path.join(root, path) for path in paths]


def build_revision(folder, patches, files):
    # REVISION COPY
    # Every folder that the slice's files or the patches name is copied afresh
    # and each patch applied to the copy, as the ECO's make rules do, so that
    # the committed sources stay those of revision A.
    shutil.rmtree(folder, ignore_errors=True)
    named = set(files)
    for patch in patches:
        with open(patch) as handle:
            named.update(re.findall(r"^\+\+\+ b/(\S+)", handle.read(), re.M))
    for top in sorted(set(path.split("/")[0] for path in named)):
        shutil.copytree(top, os.path.join(folder, top))
    for patch in patches:
        result = subprocess.run(["patch", "-p1", "--batch", "--fuzz=0", "--no-backup-if-mismatch", "-d", folder,
                                 "-i", os.path.abspath(patch)], capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"survivors: {patch} does not apply:\n{result.stdout}{result.stderr}")
    changed = [source for source in files if open(os.path.join(folder, source)).read() != open(source).read()]
    if not changed:
        sys.exit(f"survivors: {', '.join(patches)} change no file of the slice")
    print(f"survivors: the reference in {folder} is patched in {', '.join(changed)}", flush=True)
    return os.path.abspath(folder)


def write_probe(name, folder):
    # PROBE
    # A case may name registers of the slice in NAME.probe, and each one's
    # differing cycles become a figure of the run.
    paths = []
    probe = os.path.join(CASES, name + ".probe")
    if os.path.isfile(probe):
        with open(probe) as handle:
            paths = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    lines = ["module swf_survivors_probe;"]
    for index, path in enumerate(paths):
        lines += [f"  longint differences_{index} = 0;",
                  "  always @(negedge swf_survivors_stress_tb.clk) begin",
                  "    if (swf_survivors_stress_tb.cycle >= 8 &&",
                  f"        swf_survivors_stress_tb.reference.{path} !== swf_survivors_stress_tb.mutant.{path}) begin",
                  f"      differences_{index}++;",
                  "    end",
                  "  end",
                  "  final begin",
                  f'    $display("PROBE {path} %0d", differences_{index});',
                  "  end"]
    lines.append("endmodule")
    target = os.path.join(folder, "probe.sv")
    with open(target, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return target


def judge(log, cycles):
    try:
        with open(log, errors="replace") as handle:
            text = handle.read()
    except OSError:
        return False, False, {}, "no log"
    figures = dict((key, int(value)) for key, value in re.findall(r"^FIGURE (\w+) (\d+)$", text, re.M))
    verdicts = re.findall(r"^STRESS (PASS|FAIL)$", text, re.M)
    ended = len(verdicts) == 1 and (figures.get("cycles") == cycles or verdicts == ["FAIL"])
    passed = ended and verdicts == ["PASS"] and figures.get("mismatches") == 0
    # A bad input counts as seen only when the run ended and named a mismatch,
    # never on a crash or a time-out.
    differs = ended and verdicts == ["FAIL"] and figures.get("mismatches", 0) > 0
    figures.update(("probe " + path, int(value)) for path, value in re.findall(r"^PROBE (\S+) (\d+)$", text, re.M))
    first = re.search(r"^MISMATCH .*$", text, re.M)
    lines = [line for line in text.splitlines() if line.strip()]
    note = first.group(0) if first else (lines[-1] if lines else "empty log")
    note = re.sub(r"\b0{16,}", "0..", note)[:160]
    return passed, differs, figures, note


def prove(arguments, cases, files, root):
    # PROOFS
    # Only exit 0 of the checker is a proof and only exit 1 a difference, so
    # no answer, a time-out or a refused input fails every case.
    failures = 0
    print(f"{'case':<24} {'expect':<8} {'result':<14} {'seconds':>8}")
    for name, expect, starts in cases:
        folder = os.path.join(arguments.out, name)
        build_copy(name, folder, under(root, files), rename=False)
        command = arguments.prove.split() + ["--folder", os.path.join(folder, "proof"), "--top", "swf_slice",
                                             "--original", root, "--mutant", folder] + files
        began = time.time()
        with open(os.path.join(folder, "proof.log"), "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
        seconds = time.time() - began
        with open(os.path.join(folder, "proof.log"), errors="replace") as log:
            verdict = re.findall(r"^survivors_equivalence: swf_slice: (equivalent|not equivalent) \(exit [01]\)$",
                                 log.read(), re.M)
        result = {(0, "equivalent"): "proved", (1, "not equivalent"): "different"}.get(
            (status, verdict[-1] if verdict else ""), f"no answer ({status})")
        wanted = "proved" if expect == "equal" else "different"
        failures += result != wanted
        print(f"{name:<24} {expect:<8} {result:<14} {seconds:>8.1f}", flush=True)
    print(f"survivors: {len(cases) - failures} of {len(cases)} cases as expected")
    return 1 if failures else 0


def probes(figures):
    return " ".join(f"{key[6:]} differs in {value} cycles" for key, value in figures.items() if key.startswith("probe "))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulate", help="the stress wrapper's command")
    parser.add_argument("--prove", help="the equivalence wrapper's command, in place of stress runs")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cases", default=os.path.join(CASES, "survivors.txt"))
    parser.add_argument("--only", default="", help="case names, with commas between them")
    parser.add_argument("--runs", default="1:random,2:random,3:zero,4:unknown",
                        help="SEED:START pairs, with commas between them")
    parser.add_argument("--cycles", type=int, default=1000000)
    parser.add_argument("--cpus", default="", help="CPUs to pin runs to, one run on each at a time")
    parser.add_argument("--revision-patch", action="append", default=[],
                        help="a patch of the revision under test, applied to both copies before the case's own")
    arguments = parser.parse_args()

    with open("designs/swf_slice.json") as handle:
        files = json.load(handle)["files"]
    cases = read_cases(arguments.cases)
    if arguments.only:
        wanted = arguments.only.split(",")
        cases = [case for case in cases if case[0] in wanted]
        if len(cases) != len(wanted):
            sys.exit(f"survivors: not every case of {arguments.only} is listed in {arguments.cases}")
    runs = [tuple(item.split(":")) for item in arguments.runs.split(",")]
    os.makedirs(arguments.out, exist_ok=True)
    root = "."
    if arguments.revision_patch:
        root = build_revision(os.path.join(arguments.out, "revision"), arguments.revision_patch, files)
    sources = under(root, files)
    models = under(root, MODELS)
    if arguments.prove:
        return prove(arguments, cases, files, root)
    if not arguments.simulate:
        sys.exit("survivors: give --simulate or --prove")

    # RUNS
    # Runs of all cases share the listed CPUs, and each result is read once
    # its run has ended.
    cpus = [cpu for cpu in arguments.cpus.split(",") if cpu]
    free = list(cpus)
    plan = []
    for name, expect, starts in cases:
        folder = os.path.join(arguments.out, name)
        copies = build_copy(name, folder, sources) + [write_probe(name, folder)]
        for seed, start in runs:
            if start not in starts:
                continue
            log = os.path.join(folder, f"seed{seed}_{start}.log")
            command = arguments.simulate.split() + [log, seed, str(arguments.cycles), start] + \
                sources + copies + models + [TESTBENCH]
            plan.append((name, expect, seed, start, log, command))

    planned = set(item[0] for item in plan)
    empty = [name for name, expect, starts in cases if name not in planned]
    if empty:
        sys.exit(f"survivors: no run of the --runs list fits {', '.join(empty)}")

    def run(item):
        cpu = free.pop() if free else ""
        environment = dict(os.environ, STRESS_CPU=cpu) if cpu else None
        began = time.time()
        status = subprocess.run(item[5], env=environment).returncode
        if cpu:
            free.append(cpu)
        return status, time.time() - began

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, len(cpus))) as pool:
        outcomes = list(pool.map(run, plan))

    rows = []
    seen = {}
    failed = set()
    print(f"{'case':<24} {'expect':<8} {'seed':>4} {'start':<8} {'result':<8} {'cycles':>9} "
          f"{'cells':>8} {'resets':>6} {'seconds':>8}  first difference, or the probes")
    for (name, expect, seed, start, log, command), (status, seconds) in zip(plan, outcomes):
        passed, differs, figures, note = judge(log, arguments.cycles)
        passed = passed and status == 0
        if expect == "equal":
            result = "equal" if passed else ("DIFFERS" if differs else "ERROR")
            if not passed:
                failed.add(name)
        else:
            result = "differs" if differs else ("EQUAL" if passed else "ERROR")
            seen[name] = seen.get(name, False) or differs
            if not (differs or passed):
                failed.add(name)
        print(f"{name:<24} {expect:<8} {seed:>4} {start:<8} {result:<8} {figures.get('compared_cycles', 0):>9} "
              f"{figures.get('delivered_cells', 0):>8} {figures.get('core_resets', 0):>6} {seconds:>8.1f}  "
              f"{note if result != 'equal' else probes(figures)}", flush=True)
        rows.append({"case": name, "expect": expect, "seed": int(seed), "start": start, "result": result,
                     "seconds": round(seconds, 1), "figures": figures, "note": note})
    # A bad input must differ in at least one run, and no run may crash.
    failed.update(name for name, differs in seen.items() if not differs)
    failures = len(failed)

    with open(os.path.join(arguments.out, "summary.json"), "w") as handle:
        json.dump(rows, handle, indent=1)
    print(f"survivors: {len(cases) - failures} of {len(cases)} cases as expected")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
