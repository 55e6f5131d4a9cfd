import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model.swf_model import PORTS, RESET_DELAY, REVISIONS, Slice  # noqa: E402

MASK_FIELD = re.compile(r"^[0-9a-fxzXZ]{4}$")
DATA_FIELD = re.compile(r"^[0-9a-fxzXZ]{16}$")
UNKNOWN_DIGITS = set("xzXZ")


class TraceError(Exception):
    pass


def parse_data(text, line_number):
    """Return the beat, or None when it holds unknown digits."""
    if not DATA_FIELD.match(text):
        raise TraceError(f"line {line_number}: bad field '{text}'")
    if UNKNOWN_DIGITS & set(text):
        return None
    return int(text, 16)


def parse_bits(text, line_number):
    """Return the bit of each port, or None where its digit is unknown."""
    if not MASK_FIELD.match(text):
        raise TraceError(f"line {line_number}: bad field '{text}'")
    values = []
    for digit in reversed(text):
        if digit in UNKNOWN_DIGITS:
            values += [None] * 4
        else:
            values += [(int(digit, 16) >> bit) & 1 for bit in range(4)]
    return values


class Block:

    def __init__(self, line_number, fields):
        if len(fields) != 9:
            raise TraceError(f"line {line_number}: a T line has 9 fields")
        if not fields[1].isdigit() or fields[2] not in ("0", "1"):
            raise TraceError(f"line {line_number}: bad cycle or rst_n")
        self.line_number = line_number
        self.cycle = int(fields[1])
        self.rst_n = int(fields[2])
        (self.ingress_valid, self.ingress_first, self.ingress_ready,
         self.egress_valid, self.egress_ready, self.egress_first) = [
            parse_bits(field, line_number) for field in fields[3:]]
        self.ingress_data = {}
        self.egress_data = {}

    def add(self, line_number, fields):
        if len(fields) != 3 or not fields[1].isdigit() or int(fields[1]) >= PORTS:
            raise TraceError(f"line {line_number}: bad {fields[0]} line")
        port = int(fields[1])
        table = self.ingress_data if fields[0] == "I" else self.egress_data
        if port in table:
            raise TraceError(f"line {line_number}: port {port} given twice")
        table[port] = parse_data(fields[2], line_number)

    def check(self):
        for name, valid, table in (("ingress", self.ingress_valid, self.ingress_data),
                                   ("egress", self.egress_valid, self.egress_data)):
            listed = set(table)
            expected = {port for port in range(PORTS) if valid[port]}
            if valid.count(None) == 0 and listed != expected:
                raise TraceError(f"line {self.line_number}: {name} data lines {sorted(listed)} "
                                 f"do not match {name}_valid {sorted(expected)}")


def read_blocks(stream, skip_other):
    """Yield each cycle's block, and the revision of a 'revision X' line as a string."""
    block = None
    for line_number, line in enumerate(stream, 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "revision":
            if len(fields) != 2 or fields[1] not in REVISIONS:
                raise TraceError(f"line {line_number}: bad revision line '{line.rstrip()[:60]}'")
            if block is not None:
                raise TraceError(f"line {line_number}: a revision line after the first cycle")
            yield fields[1]
        elif fields[0] == "T":
            if block is not None:
                block.check()
                yield block
            block = Block(line_number, fields)
        elif fields[0] in ("I", "E") and block is not None:
            block.add(line_number, fields)
        elif skip_other and fields[0] not in ("I", "E"):
            continue
        else:
            raise TraceError(f"line {line_number}: unparsed line '{line.rstrip()[:60]}'")
    if block is not None:
        block.check()
        yield block


def known_inputs(block):
    values = block.ingress_valid + block.ingress_first + block.egress_ready
    values += [block.ingress_data.get(port, 0) for port in range(PORTS)]
    return None not in values


def compare(stream, planes, report_limit, skip_other=False, revision="A"):
    model = Slice(planes, revision)
    passed = 0
    failed = 0
    reported = 0
    compare_from = None
    previous_cycle = None

    def show(text):
        nonlocal reported
        if reported < report_limit:
            print(text)
        reported += 1

    try:
        for block in read_blocks(stream, skip_other):
            # The bench names its revision before the first cycle, and it
            # takes the place of the option.
            if isinstance(block, str):
                model = Slice(planes, block)
                continue
            if previous_cycle is not None and block.cycle != previous_cycle + 1:
                raise TraceError(f"line {block.line_number}: cycle {block.cycle} follows {previous_cycle}")
            previous_cycle = block.cycle
            if compare_from is None and block.rst_n == 0:
                compare_from = block.cycle + RESET_DELAY
            comparing = compare_from is not None and block.cycle >= compare_from

            if comparing and not known_inputs(block):
                raise TraceError(f"line {block.line_number}: unknown input value in cycle {block.cycle}")
            ingress_valid = [value or 0 for value in block.ingress_valid]
            ingress_first = [value or 0 for value in block.ingress_first]
            egress_ready = [value or 0 for value in block.egress_ready]
            ingress_data = [block.ingress_data.get(port) or 0 for port in range(PORTS)]
            ready, egress_valid, egress_first, egress_data = model.step(
                block.rst_n, ingress_valid, ingress_first, ingress_data, egress_ready)
            if not comparing:
                continue

            mismatches = []
            for port in range(PORTS):
                for name, expected, seen in (("ingress_ready", ready, block.ingress_ready),
                                             ("egress_valid", egress_valid, block.egress_valid),
                                             ("egress_first", egress_first, block.egress_first)):
                    if expected[port] != seen[port]:
                        seen_text = "unknown" if seen[port] is None else seen[port]
                        mismatches.append(f"cycle {block.cycle} port {port}: {name} "
                                          f"model {expected[port]} trace {seen_text}")
                if egress_valid[port] and block.egress_valid[port]:
                    seen = block.egress_data.get(port)
                    if seen != egress_data[port]:
                        seen_text = "unknown" if seen is None else f"{seen:016x}"
                        mismatches.append(f"cycle {block.cycle} port {port}: egress_data "
                                          f"model {egress_data[port]:016x} trace {seen_text}")
            if mismatches:
                failed += 1
                for text in mismatches:
                    show(text)
            else:
                passed += 1
    except TraceError as error:
        print(f"error: {error}")
        print(f"{passed} passed, {failed + 1} failed")
        return 2

    if reported > report_limit:
        print(f"... {reported - report_limit} more mismatches")
    if compare_from is None:
        print("error: the trace never holds rst_n low, so no cycle can be compared")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


def main():
    parser = argparse.ArgumentParser(description="Replay a testbench port trace on the reference model.")
    parser.add_argument("trace", nargs="?", help="trace file (standard input if omitted)")
    parser.add_argument("--planes", type=int, default=4)
    parser.add_argument("--revision", choices=REVISIONS, default="A",
                        help="revision of the element rule, for a trace without a revision line")
    parser.add_argument("--report", type=int, default=20, help="mismatch lines to print")
    parser.add_argument("--skip-other", action="store_true",
                        help="skip lines that start with neither T, I nor E (a testbench log)")
    options = parser.parse_args()
    if options.trace:
        with open(options.trace) as stream:
            return compare(stream, options.planes, options.report, options.skip_other, options.revision)
    return compare(sys.stdin, options.planes, options.report, options.skip_other, options.revision)


if __name__ == "__main__":
    sys.exit(main())
