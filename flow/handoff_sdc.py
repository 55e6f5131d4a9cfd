import argparse
import os
import pathlib
import re
import sys
import tkinter

PROCEDURES = "/opt/signoff/sdc.tcl"

SDC_COMMANDS = """
create_clock create_generated_clock current_design current_instance group_path set_case_analysis
set_clock_gating_check set_clock_groups set_clock_latency set_clock_sense set_clock_transition
set_clock_uncertainty set_data_check set_disable_timing set_drive set_driving_cell set_false_path
set_fanout_load set_hierarchy_separator set_ideal_latency set_ideal_network set_ideal_transition
set_input_delay set_input_transition set_load set_logic_dc set_logic_one set_logic_zero set_max_area
set_max_capacitance set_max_delay set_max_fanout set_max_time_borrow set_max_transition set_min_capacitance
set_min_delay set_multicycle_path set_operating_conditions set_output_delay set_port_fanout_number
set_propagated_clock set_resistance set_sense set_timing_derate set_units set_wire_load_mode
set_wire_load_model
""".split()

QUERIES = """
all_clocks all_inputs all_outputs all_registers get_cells get_clocks get_lib_cells get_lib_pins get_libs
get_nets get_pins get_ports
""".split()

# Commands that reach outside the file, which a standalone SDC must not need.
OUTSIDE = "exec open file socket load package cd pwd glob interp namespace uplevel upvar trace after vwait".split()


class Unresolved(Exception):
    pass


def read_values(path):
    """Reference pins and figures from the router's session, as {clock: pin} and {name: value}."""
    pins = {}
    figures = {}
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "clock" and fields[2] == "reference_pin":
            pins[fields[1]] = fields[3]
        elif fields[0] == "clock" and fields[2] == "mean_ps":
            figures[f"mean_{fields[1]}_{fields[3]}_ps"] = fields[4]
        elif fields[0] == "figure":
            figures[fields[1]] = fields[2]
        else:
            raise SystemExit(f"handoff sdc: cannot read '{line}' in {path}")
    return pins, figures


class Resolver:
    """Runs an SDC in a bare Tcl interpreter, in which the SDC commands are
    written out with their arguments resolved and object queries stand as
    tokens until they are written."""

    def __init__(self, reference_pins, procedures, environment=()):
        self.reference_pins = reference_pins
        self.procedures = procedures
        self.objects = {}
        self.written = []
        self.failure = None
        self.tcl = tkinter.Tcl()
        for name in OUTSIDE + ["source", "unknown"]:
            if self.tcl.eval(f"info commands {name}"):
                self.tcl.eval(f"rename {name} {{}}")
        self.tcl.eval("array unset env")
        # Only the environment variables that the SDC is written to read, such
        # as a grade's period, reach it, and the standalone SDC takes their values.
        for name in environment:
            if name in os.environ:
                self.tcl.setvar(f"env({name})", os.environ[name])
        self.define("unknown", self.unknown)
        self.define("source", self.source)
        for name in SDC_COMMANDS:
            self.define(name, self.command(name))
        for name in QUERIES:
            self.define(name, self.query(name))

    def define(self, name, function):
        # The interpreter reports a Python error in a command only as an empty
        # Tcl error, so the message is kept here.
        def run(*words):
            try:
                return function(*words)
            except Unresolved as error:
                self.failure = str(error)
                raise
        self.tcl.createcommand(name, run)

    def unknown(self, *words):
        raise Unresolved(f"'{words[0]}' is not an SDC command and nothing defines it")

    def source(self, *words):
        if len(words) == 1 and pathlib.Path(words[0]) == pathlib.Path(self.procedures):
            self.define("at_mean_arrival", self.at_mean_arrival)
            self.define("mean_clock_arrival", self.mean_clock_arrival)
            return ""
        raise Unresolved(f"source {' '.join(words)}: a standalone SDC cannot read another file")

    def at_mean_arrival(self, *words):
        if len(words) != 1 or words[0] not in self.reference_pins:
            raise Unresolved(f"at_mean_arrival {' '.join(words)}: the layout's session gave no reference pin for it")
        token = self.token(f"[get_pins {self.quote(self.reference_pins[words[0]])}]")
        return f"-clock {words[0]} -reference_pin {token}"

    def mean_clock_arrival(self, *words):
        raise Unresolved(f"mean_clock_arrival {' '.join(words)}: one corner's number cannot stand in an SDC for every corner")

    def token(self, text):
        name = f"@sdc_object_{len(self.objects)}@"
        self.objects[name] = text
        return name

    def quote(self, word):
        """A word as a Tcl argument. A list of plain names keeps one pair of braces."""
        if word and re.fullmatch(r"[\w.*/:-]+", word):
            return word
        elements = self.tcl.splitlist(word)
        if elements and all(re.fullmatch(r"[^\s{}\\\"]+", element) for element in elements):
            return "{" + " ".join(elements) + "}"
        self.tcl.setvar("word", word)
        return self.tcl.eval("list $word")

    def argument(self, word):
        if word in self.objects:
            return self.objects[word]
        if "@sdc_object_" in word:
            raise Unresolved(f"an object query is part of the longer word '{word}', which cannot be written back")
        return self.quote(word)

    def query(self, name):
        def run(*words):
            return self.token(" ".join([f"[{name}"] + [self.argument(word) for word in words]) + "]")
        return run

    def command(self, name):
        def run(*words):
            self.written.append(" ".join([name] + [self.argument(word) for word in words]))
            return ""
        return run

    def run(self, text):
        """The file's commands in paragraphs, each with its comments and the SDC commands it wrote."""
        paragraphs = [[]]
        pending = ""
        start = 0
        for number, line in enumerate(text.splitlines(), 1):
            if not pending and not line.strip():
                if paragraphs[-1]:
                    paragraphs.append([])
                continue
            if not pending and line.lstrip().startswith("#"):
                paragraphs[-1].append(("comment", line))
                continue
            if not pending:
                start = number
            pending += line + "\n"
            if not self.tcl.call("info", "complete", pending):
                continue
            before = len(self.written)
            self.failure = None
            try:
                self.tcl.eval(pending)
            except tkinter.TclError as error:
                raise Unresolved(f"line {start}: {self.failure or error}") from None
            paragraphs[-1].extend(("command", written) for written in self.written[before:])
            pending = ""
        if pending:
            raise Unresolved(f"line {start}: the command does not end")
        # A paragraph that writes nothing is left out. Its heading moves to the
        # next paragraph written, unless that one has a heading of its own.
        kept = []
        heading = None
        for paragraph in paragraphs:
            comments = [text for kind, text in paragraph if kind == "comment"]
            if not any(kind == "command" for kind, _ in paragraph):
                heading = comments[0] if len(comments) == 1 and is_heading(comments[0]) else None
                continue
            if heading and not (paragraph[0][0] == "comment" and is_heading(paragraph[0][1])):
                paragraph.insert(0, ("comment", heading))
            heading = None
            kept.append(paragraph)
        return kept


def is_heading(line):
    words = line.lstrip("# ").strip()
    return bool(words) and words == words.upper() and any(character.isalpha() for character in words)


def check_standalone(text):
    """Reads the written SDC again with nothing but the SDC commands defined."""
    checker = tkinter.Tcl()
    for name in OUTSIDE + ["source", "unknown"]:
        if checker.eval(f"info commands {name}"):
            checker.eval(f"rename {name} {{}}")
    checker.eval("array unset env")
    checker.eval("foreach name [info vars] { if {$name ni {tcl_version tcl_patchLevel}} { catch {unset $name} } }")
    checker.eval("proc unknown {name args} { error \"'$name' is left in the standalone SDC\" }")
    for name in SDC_COMMANDS + QUERIES:
        checker.createcommand(name, lambda *words: "")
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        if re.search(r"\b(source|at_mean_arrival|mean_clock_arrival|clock_arrival)\b", line):
            raise Unresolved(f"line {number} of the standalone SDC still sources the sign-off procedures: {line[:100]}")
        if not line.split()[0] in SDC_COMMANDS:
            raise Unresolved(f"line {number} of the standalone SDC is not an SDC command: {line[:100]}")
        try:
            checker.eval(line)
        except tkinter.TclError as error:
            raise Unresolved(f"line {number} of the standalone SDC: {error}") from None


def resolve(arguments):
    name = arguments.name or pathlib.Path(arguments.sdc).stem
    reference_pins, _ = read_values(arguments.values)
    resolver = Resolver(reference_pins, arguments.procedures, arguments.environment)
    try:
        paragraphs = resolver.run(pathlib.Path(arguments.sdc).read_text())
        lines = [f"# Generated by flow/handoff_sdc.py from {arguments.sdc}, with each port budget's clock taken at the "
                 f"register nearest the mean clock arrival of the layout at {arguments.corners}."]
        for paragraph in paragraphs:
            lines.append("")
            lines += [text for _, text in paragraph]
        lines += ["", "# PROPAGATED CLOCKS",
                  "# The port budgets count from a register's clock arrival on the built tree.",
                  "set_propagated_clock [all_clocks]"]
        text = "\n".join(lines) + "\n"
        check_standalone(text)
    except Unresolved as error:
        print(f"FAIL handoff_sdc/{name}: {arguments.sdc} {error}")
        sys.exit(1)
    pathlib.Path(arguments.output).write_text(text)
    commands = sum(1 for paragraph in paragraphs for kind, _ in paragraph if kind == "command")
    print(f"PASS handoff_sdc/{name}: {arguments.output}, {commands} commands, reference pins "
          + ", ".join(f"{clock} {pin}" for clock, pin in sorted(reference_pins.items())))


def constraints(path):
    """The timer's own copy of its constraints, without comments."""
    return [line for line in pathlib.Path(path).read_text().splitlines() if line.strip() and not line.startswith("#")]


def compare(arguments):
    name = arguments.name
    _, original = read_values(arguments.original)
    _, standalone = read_values(arguments.standalone)
    notes = []
    for figure in ("setup_worst_ps", "setup_total_negative_ps", "hold_worst_ps", "hold_total_negative_ps"):
        if figure not in original or figure not in standalone:
            notes.append(f"{figure} is missing")
        elif original[figure] != standalone[figure]:
            notes.append(f"{figure} {original[figure]} with the sign-off procedures, {standalone[figure]} standalone")
    before = constraints(arguments.original + ".written.sdc")
    after = constraints(arguments.standalone + ".written.sdc")
    if before != after:
        differing = [pair for pair in zip(before, after) if pair[0] != pair[1]]
        notes.append(f"the timer holds {len(before)} and {len(after)} constraints, {len(differing)} of the same place differ")
        for first, second in differing[:3]:
            notes.append(f"  with the sign-off procedures: {first[:160]}")
            notes.append(f"  standalone:      {second[:160]}")
    if notes:
        print(f"FAIL handoff_sdc/{name}_same: the standalone SDC does not time as the level's own")
        for note in notes:
            print(f"  {note}")
        sys.exit(1)
    print(f"PASS handoff_sdc/{name}_same: {len(before)} constraints as the timer holds them are the same, "
          f"setup {original['setup_worst_ps']} ps, hold {original['hold_worst_ps']} ps")


def main():
    parser = argparse.ArgumentParser(description="Write a standalone SDC, with the sign-off procedures resolved from the layout.")
    commands = parser.add_subparsers(dest="action", required=True)
    write = commands.add_parser("write")
    write.add_argument("sdc")
    write.add_argument("values", help="the router's session values: reference pins, means and figures")
    write.add_argument("output")
    write.add_argument("--name")
    write.add_argument("--procedures", default=PROCEDURES)
    write.add_argument("--corners", default="SS, TT and FF")
    write.add_argument("--environment", action="append", default=[], metavar="NAME",
                       help="an environment variable that the SDC reads, passed on where it is set")
    same = commands.add_parser("compare")
    same.add_argument("name")
    same.add_argument("original", help="values of the session on the level's own SDC")
    same.add_argument("standalone", help="values of the session on the standalone SDC")
    arguments = parser.parse_args()
    if arguments.action == "write":
        resolve(arguments)
    else:
        compare(arguments)


if __name__ == "__main__":
    main()
