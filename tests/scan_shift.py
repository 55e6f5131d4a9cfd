import argparse
import pathlib
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import netlist  # noqa: E402

SCAN_FLOP = re.compile(r"^SDF[HL]x")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
MARGIN = 128


class ChainError(Exception):
    pass


class Level:
    """Connectivity of one module, with nets joined across assigns."""

    def __init__(self, module, modules):
        self.module = module
        self.modules = modules
        self.parent = {}
        for left, right in module.assigns:
            self.join(left, right)
        self.loads = {}
        self.pin_net = {}
        for name, (master, pins) in module.instances.items():
            block = modules.get(master)
            for pin, bits in pins.items():
                if block is not None:
                    pin_bits = block.bits(pin)
                    if len(pin_bits) != len(bits):
                        raise ChainError(f"{name}.{pin} joins {len(bits)} bits to a port of {len(pin_bits)}")
                elif len(bits) == 1:
                    pin_bits = [pin]
                else:
                    # A macro's bus, which no chain passes through
                    pin_bits = [f"{pin}[{len(bits) - 1 - position}]" for position in range(len(bits))]
                for pin_bit, bit in zip(pin_bits, bits):
                    net = self.find(bit)
                    self.pin_net[(name, pin_bit)] = net
                    self.loads.setdefault(net, []).append((name, pin_bit))
        self.outputs = {}
        for port, (direction, _, _) in module.ports.items():
            if direction == "output":
                for bit in module.bits(port):
                    self.outputs.setdefault(self.find(bit), []).append(bit)

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, left, right):
        left_root, right_root = self.find(left), self.find(right)
        if left_root != right_root:
            self.parent[left_root] = right_root


def port_bit(module, port, index):
    if port not in module.ports:
        raise ChainError(f"{module.name} has no port {port}")
    bits = module.bits(port)
    if len(bits) == 1 and index == 0:
        return bits[0]
    name = f"{port}[{index}]"
    if name not in bits:
        raise ChainError(f"{module.name} has no port bit {name}")
    return name


def chain_count(module):
    if "scan_in" not in module.ports or "scan_out" not in module.ports:
        raise ChainError(f"{module.name} has no scan_in or scan_out port")
    count = len(module.bits("scan_in"))
    if len(module.bits("scan_out")) != count:
        raise ChainError(f"{module.name} has {count} scan inputs and {len(module.bits('scan_out'))} scan outputs")
    return count


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.levels = {}
        self.chains = {}

    def level(self, name):
        if name not in self.levels:
            self.levels[name] = Level(self.modules[name], self.modules)
        return self.levels[name]

    def following(self, level, net):
        """Chain elements that a net reaches through buffers and inverters, with the inversions on the way."""
        found = []
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            current, parity = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for bit in level.outputs.get(current, []):
                if bit.startswith("scan_out"):
                    found.append(("port", bit, parity))
            for instance, pin in level.loads.get(current, []):
                master = level.module.instances[instance][0]
                if master in self.modules:
                    if pin.startswith("scan_in"):
                        found.append(("block", (instance, pin), parity))
                elif SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", instance, parity))
                elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                    output = level.pin_net.get((instance, "Y"))
                    if output is not None:
                        frontier.append((output, parity ^ (1 if INVERTER.match(master) else 0)))
        return found

    def trace(self, module_name, index):
        """Scan flops, inversions and flop names of one chain, from its scan input to its scan output."""
        key = (module_name, index)
        if key in self.chains:
            return self.chains[key]
        module = self.modules[module_name]
        level = self.level(module_name)
        start = port_bit(module, "scan_in", index)
        want_end = port_bit(module, "scan_out", index)
        net = level.find(start)
        length = 0
        inversions = 0
        visited = set()
        where = start
        while True:
            found = self.following(level, net)
            if not found:
                raise ChainError(f"{module_name} chain {index} stops after {length} flops at {where}: "
                                 f"no scan flop, block or scan output follows")
            if len(found) > 1:
                names = ", ".join(str(item[1]) for item in found[:4])
                raise ChainError(f"{module_name} chain {index} forks after {where} into {names}")
            kind, item, parity = found[0]
            inversions += parity
            if kind == "port":
                if item != want_end:
                    raise ChainError(f"{module_name} chain {index} ends at {item}, not {want_end}")
                break
            if item in visited:
                raise ChainError(f"{module_name} chain {index} loops at {item}")
            visited.add(item)
            if kind == "flop":
                length += 1
                inversions += 1
                where = item
                net = level.pin_net.get((item, "QN"))
            else:
                instance, pin = item
                block = module.instances[instance][0]
                inner = int(re.search(r"\[(\d+)\]$", pin).group(1)) if "[" in pin else 0
                inner_length, inner_inversions = self.trace(block, inner)
                length += inner_length
                inversions += inner_inversions
                where = f"{instance}.{port_bit(self.modules[block], 'scan_out', inner)}"
                net = level.pin_net.get((instance, port_bit(self.modules[block], "scan_out", inner)))
            if net is None:
                raise ChainError(f"{module_name} chain {index} stops at {where}: its output drives no net")
        self.chains[key] = (length, inversions % 2)
        return self.chains[key]

    def scan_flops(self, module_name):
        """Scan flops in a module and every block below it."""
        total = 0
        for master, _ in self.modules[module_name].instances.values():
            if master in self.modules:
                total += self.scan_flops(master)
            elif SCAN_FLOP.match(master):
                total += 1
        return total


# BENCH
def declaration(module, port):
    direction, msb, lsb = module.ports[port]
    width = "" if msb is None else f" [{msb}:{lsb}]"
    return direction, f"{'logic' if direction == 'input' else 'wire'}{width} {port}"


def bench(module, lengths, inverted, clocks, cycles):
    chains = len(lengths)
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    lines.append(f"  localparam int CHAINS = {chains};")
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append(f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(value) for value in lengths)}}};")
    lines.append(f"  localparam bit INVERTED [CHAINS] = '{{{', '.join(str(value) for value in inverted)}}};")
    lines.append("")
    lines.append("  // PORTS")
    held = []
    for port in module.port_order:
        direction, text = declaration(module, port)
        lines.append(f"  {text};")
        if direction == "input" and port not in clocks and port != "scan_in":
            value = "'1" if port in ("scan_en", "scan_en_ring") or re.fullmatch(r"(\w+_)?rst_n", port) else "'0"
            held.append(f"  assign {port} = {value};")
    lines.append("  logic shift_clock = 1'b0;")
    lines.append("")
    lines.append("  // CLOCKS AND HELD INPUTS")
    lines.append("  // Every clock shifts at the same edge, as in the scan shift mode.")
    lines.append("  always #5 shift_clock = ~shift_clock;")
    for clock in clocks:
        lines.append(f"  assign {clock} = shift_clock;")
    lines.extend(held)
    lines.append("")
    connections = ",\n".join(f"    .{port}({port})" for port in module.port_order)
    lines.append(f"  {module.name} dut (\n{connections}\n  );")
    lines.append("""
  // PATTERN
  function automatic bit pattern(int chain, int cycle);
    int unsigned mixed;
    mixed = (cycle + 1) * 32'h9E3779B1 ^ (chain + 1) * 32'h85EBCA77;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h2C1B3C6D;
    mixed = mixed ^ (mixed >> 12);
    return mixed[9];
  endfunction

  // SHIFT AND COMPARE
  // After the falling edge that follows k rising edges, the chain's last flop
  // holds the bit that was driven k - LENGTH cycles earlier.
  int compared [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      wrong[chain] = 0;
      unknown[chain] = 0;
      scan_in[chain] = pattern(chain, 0);
    end
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      @(negedge shift_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          compared[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end else if (scan_out[chain] !== (pattern(chain, cycle - LENGTH[chain]) ^ INVERTED[chain])) begin
            wrong[chain]++;
          end
        end
        scan_in[chain] = pattern(chain, cycle);
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d length %0d compared %0d wrong %0d unknown %0d", chain, LENGTH[chain], compared[chain],
               wrong[chain], unknown[chain]);
    end
    $display("SCAN DONE");
    $finish;
  end

endmodule
""")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Shift a known pattern through every scan chain of a level's netlist.")
    parser.add_argument("level", help="top module of the level")
    parser.add_argument("netlists", nargs="+", help="the level's netlist and those of the blocks that it holds")
    parser.add_argument("--out", required=True, help="folder for the bench and the log")
    parser.add_argument("--simulate", required=True, help="simulator command: it takes TOP LOG SOURCE...")
    parser.add_argument("--clock", action="append", default=[], help="clock input (default: clk and ring_clk where present)")
    parser.add_argument("--margin", type=int, default=MARGIN, help="bits compared beyond the longest chain")
    arguments = parser.parse_args()

    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    passed = 0
    failed = 0

    def item(name, ok, detail):
        nonlocal passed, failed
        key = f"scan_shift/{arguments.level}/{name}"
        print(f"{'PASS' if ok else 'FAIL'} {key}: {detail}")
        if ok:
            passed += 1
        else:
            failed += 1

    def finish():
        print(f"{passed} passed, {failed} failed")
        return 1 if failed or not passed else 0

    # CHAINS FROM THE NETLIST
    missing = [path for path in arguments.netlists if not pathlib.Path(path).is_file()]
    if missing:
        item("netlists", False, f"missing {', '.join(missing)}")
        return finish()
    try:
        modules = netlist.read(arguments.netlists)
    except (netlist.NetlistError, OSError) as error:
        item("netlists", False, str(error))
        return finish()
    if arguments.level not in modules:
        item("netlists", False, f"no module {arguments.level} in {', '.join(arguments.netlists)}")
        return finish()
    module = modules[arguments.level]
    tracer = Tracer(modules)
    try:
        chains = chain_count(module)
    except ChainError as error:
        item("chains", False, str(error))
        return finish()

    lengths = []
    inverted = []
    for index in range(chains):
        try:
            length, parity = tracer.trace(arguments.level, index)
        except ChainError as error:
            item(f"chain_{index}", False, f"traced: {error}")
            lengths.append(None)
            inverted.append(None)
            continue
        lengths.append(length)
        inverted.append(parity)
        print(f"INFO traced chain {index}: {length} scan flops, {'inverting' if parity else 'not inverting'}")
    if any(length is None for length in lengths):
        return finish()
    on_chains = sum(lengths)
    total = tracer.scan_flops(arguments.level)
    item("coverage", on_chains == total and total > 0, f"{on_chains} of {total} scan flops lie on the {chains} chains")

    # SIMULATION
    clocks = arguments.clock or [name for name in ("clk", "ring_clk") if name in module.ports]
    cycles = max(lengths) + arguments.margin
    bench_path = out / "scan_shift_tb.sv"
    bench_path.write_text(bench(module, lengths, inverted, clocks, cycles))
    log = out / "simulation.log"
    command = shlex.split(arguments.simulate) + ["scan_shift_tb", str(log), *arguments.netlists, str(bench_path)]
    start = time.time()
    result = subprocess.run(command, stdin=subprocess.DEVNULL)
    seconds = time.time() - start
    text = log.read_text(errors="replace") if log.exists() else ""
    if result.returncode != 0 or "SCAN DONE" not in text:
        lines = [line for line in text.splitlines() if line.strip()]
        item("simulation", False, f"exit {result.returncode} after {seconds:.0f} s, last line '{lines[-1][:120] if lines else ''}', log {log}")
        return finish()
    item("simulation", True, f"{cycles} shift cycles in {seconds:.0f} s")

    reported = {}
    for match in re.finditer(r"^CHAIN (\d+) length (\d+) compared (\d+) wrong (\d+) unknown (\d+)$", text, flags=re.M):
        reported[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
    for index in range(chains):
        if index not in reported:
            item(f"chain_{index}", False, f"the simulation reported nothing for it, log {log}")
            continue
        length, compared, wrong, unknown = reported[index]
        ok = length == lengths[index] and compared >= arguments.margin and wrong == 0 and unknown == 0
        item(f"chain_{index}", ok, f"{length} flops, {'inverting' if inverted[index] else 'not inverting'}, "
             f"{compared} bits compared, {wrong} wrong, {unknown} unknown")
    return finish()


if __name__ == "__main__":
    sys.exit(main())
