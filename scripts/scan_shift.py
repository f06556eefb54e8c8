#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# The kit's Verilog models carry the RVT names only. The logic function of
# a cell is the same at every threshold voltage, so the netlist copy takes
# the RVT name of every LVT and SLVT cell.
VT_SUFFIX = re.compile(r"_ASAP7_75t_(?:L|SL)\b")

# Cells that pass a clock on, with the pin that the clock enters.
CLOCK_PATH = (
    (re.compile(r"^(BUF|HB|CKBUF)"), "A", "Y"),
    (re.compile(r"^(INV|CKINV)"), "A", "Y"),
    (re.compile(r"^ICG"), "CLK", "GCLK"),
)
SCAN_FLOP = re.compile(r"^SDF")

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.+)$", re.S)


# NETLIST
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []            # (direction, name, msb, lsb)
        self.instances = []        # (cell, name, {pin: net})
        self.drivers = {}          # net -> (cell, instance name, pins)


def read_netlist(paths):
    modules = {}
    for path in paths:
        text = Path(path).read_text()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(?:\(.*?\))?\s*;(.*?)\bendmodule\b", text, re.S):
            module = Module(match.group(1))
            for statement in match.group(2).split(";"):
                statement = statement.strip()
                if not statement:
                    continue
                declaration = DECLARATION.match(statement)
                if declaration:
                    msb = int(declaration.group(3)) if declaration.group(2) else None
                    lsb = int(declaration.group(4)) if declaration.group(2) else None
                    for name in declaration.group(5).split(","):
                        module.ports.append((declaration.group(1), name.strip(), msb, lsb))
                    continue
                if statement.startswith(("wire", "reg", "assign", "supply")):
                    if statement.startswith("assign"):
                        raise ValueError(f"{path}: assign statements are not handled: {statement[:80]}")
                    continue
                instance = INSTANCE.match(statement)
                if instance:
                    pins = dict(PIN.findall(instance.group(3)))
                    module.instances.append((instance.group(1), instance.group(2), pins))
            modules[module.name] = module
    for module in modules.values():
        for cell, name, pins in module.instances:
            for rule, _, output in CLOCK_PATH:
                if rule.match(cell) and output in pins:
                    module.drivers[pins[output]] = (cell, name, pins)
    return modules


def clock_root(module, net):
    """The module port that drives a clock net through buffers, inverters
    and clock gates, or None."""
    port_names = {name for _, name, _, _ in module.ports}
    for _ in range(64):
        if net in port_names:
            return net
        driver = module.drivers.get(net)
        if driver is None:
            return None
        cell, _, pins = driver
        for rule, input_pin, _ in CLOCK_PATH:
            if rule.match(cell):
                net = pins.get(input_pin)
                break
    return None


def path_inversions(module, net):
    """Inverters between a net and the flop or port that drives it through
    buffers and inverters."""
    count = 0
    for _ in range(64):
        driver = module.drivers.get(net)
        if driver is None or driver[0].startswith("ICG"):
            return count
        cell, _, pins = driver
        if cell.startswith(("INV", "CKINV")):
            count += 1
        net = pins.get("A")
    raise ValueError(f"{module.name}: no end to the buffers before {net}")


def chain_inverted(module, index, clock):
    """Whether a chain of the module's own flops gives the complement of what
    enters it: every scan flop inverts, as do inverters on the way."""
    count = path_inversions(module, f"scan_out[{index}]")
    for cell, name, pins in module.instances:
        if SCAN_FLOP.match(cell) and clock_root(module, pins.get("CLK")) == clock:
            count += 1 + path_inversions(module, pins.get("SI"))
    return count % 2 == 1


def scan_flops_by_clock(module):
    counts = {}
    for cell, name, pins in module.instances:
        if SCAN_FLOP.match(cell):
            root = clock_root(module, pins.get("CLK"))
            counts[root] = counts.get(root, 0) + 1
    return counts


def chain_lengths(modules, top, specs):
    """Expected length of each chain. A spec is INDEX=CLOCK, the scan flops
    of the module itself on that clock port, or INDEX=INSTANCE:CHAIN:CLOCK,
    the flops of that instance's module on that clock, which its own chain
    of that number holds."""
    own = scan_flops_by_clock(modules[top])
    lengths = {}
    inverted = {}
    for spec in specs:
        index, source = spec.split("=", 1)
        parts = source.split(":")
        if len(parts) == 1:
            lengths[int(index)] = own.get(parts[0], 0)
            inverted[int(index)] = chain_inverted(modules[top], int(index), parts[0])
        else:
            instance, _, clock = parts
            cells = [cell for cell, name, _ in modules[top].instances if name.lstrip("\\") == instance]
            if not cells or cells[0] not in modules:
                raise ValueError(f"instance {instance} or its module is not in the netlists")
            lengths[int(index)] = scan_flops_by_clock(modules[cells[0]]).get(clock, 0)
    unrooted = own.get(None, 0)
    return lengths, inverted, own, unrooted


# HARNESS
def harness(module, lengths, inverted, clocks, held_high, extra):
    ports = module.ports
    chains = max(lengths) + 1
    cycles = max(lengths.values()) + extra
    lines = ["`timescale 1ns / 1ps", "", "module scan_shift_tb;", ""]
    lines.append(f"  localparam int CHAINS = {chains};")
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append("  localparam real PERIOD_NS = 10.0;")
    table = ", ".join(str(lengths.get(chain, 0)) for chain in range(chains))
    lines.append(f"  localparam int LENGTH [CHAINS] = '{{{table}}};")
    # 0 true, 1 inverted, 2 not known from this netlist alone
    table = ", ".join(str({True: 1, False: 0, None: 2}[inverted.get(chain)]) for chain in range(chains))
    lines.append(f"  localparam int POLARITY [CHAINS] = '{{{table}}};")
    lines.append("")
    lines.append("  // PORTS")
    for direction, name, msb, lsb in ports:
        width = f"[{msb}:{lsb}] " if msb is not None else ""
        if direction == "input":
            value = "'1" if name in held_high else "'0"
            lines.append(f"  logic {width}{name} = {value};")
        else:
            lines.append(f"  wire {width}{name};")
    lines.append("")
    connections = ",\n".join(f"    .{name}({name})" for _, name, _, _ in ports)
    lines.append(f"  {module.name} dut (\n{connections}\n  );")
    lines.append("")
    lines.append("  // SHIFT CLOCK")
    lines.append("  logic shift_clk = 1'b0;")
    lines.append("  always #(PERIOD_NS / 2.0) shift_clk = ~shift_clk;")
    for clock in clocks:
        lines.append(f"  always @(shift_clk) {clock} = shift_clk;")
    lines.append("")
    lines.append("""  // PATTERN
  // A 31-bit LFSR a chain, each from its own seed, so that neighbouring
  // chains never carry the same bits.
  bit pattern [CHAINS][CYCLES];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [30:0] lfsr;
      lfsr = 31'h1234567 + 31'(chain) * 31'h0F1E2D;
      for (int k = 0; k < CYCLES; k++) begin
        pattern[chain][k] = lfsr[0];
        lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
      end
    end
  end

  // SHIFT AND COMPARE
  // The bit driven after falling edge k enters at the next rising edge and
  // is seen on scan_out after falling edge k + LENGTH. Each scan flop drives
  // only QN, so a chain gives the pattern or its complement, as counted from
  // the netlist. Where the netlist can't tell, the first bit fixes it.
  int errors = 0;
  int compared [CHAINS];
  bit inverted [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      inverted[chain] = (POLARITY[chain] == 1);
    end
    @(negedge shift_clk);
    for (int k = 0; k < CYCLES; k++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (LENGTH[chain] == 0) continue;
        if (k >= LENGTH[chain]) begin
          logic seen;
          bit expected;
          seen = scan_out[chain];
          expected = pattern[chain][k - LENGTH[chain]];
          if (POLARITY[chain] == 2 && compared[chain] == 0 && !$isunknown(seen)) inverted[chain] = (seen != expected);
          if ($isunknown(seen) || seen != (expected ^ inverted[chain])) begin
            if (errors < 20)
              $display("SCAN FAIL: chain %0d bit %0d: scan_out %b, expected %b", chain, k - LENGTH[chain],
                       seen, expected ^ inverted[chain]);
            errors++;
          end
          compared[chain]++;
        end
        scan_in[chain] = pattern[chain][k];
      end
      @(negedge shift_clk);
    end
    for (int chain = 0; chain < CHAINS; chain++)
      if (LENGTH[chain] > 0)
        $display("chain %0d: %0d flops, %0d bits compared, %s", chain, LENGTH[chain], compared[chain],
                 inverted[chain] ? "inverted" : "true");
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d bits", errors);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule""")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write a scan shift harness for a stitched netlist.")
    parser.add_argument("--netlist", action="append", required=True, help="netlist files, the top's first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chain", action="append", required=True, help="INDEX=CLOCK or INDEX=INSTANCE:CHAIN:CLOCK")
    parser.add_argument("--clock", action="append", required=True, help="clock ports, all driven at 100 MHz")
    parser.add_argument("--high", action="append", default=[], help="inputs held at 1 (scan enable, resets)")
    parser.add_argument("--extra", type=int, default=200, help="bits compared beyond the longest chain")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in args.netlist:
        if not Path(path).is_file():
            sys.exit(f"scan_shift: no netlist {path}")
    modules = read_netlist(args.netlist)
    if args.top not in modules:
        sys.exit(f"scan_shift: module {args.top} not found")
    lengths, inverted, own, unrooted = chain_lengths(modules, args.top, args.chain)
    for clock, count in sorted(own.items(), key=lambda item: str(item[0])):
        print(f"{args.top}: {count} scan flops on {clock if clock else 'no clock port'}")
    if unrooted:
        sys.exit(f"scan_shift: {unrooted} scan flops have a clock that reaches no port")
    if sum(own.values()) != sum(own.get(spec.split('=', 1)[1], 0) for spec in args.chain if ':' not in spec):
        sys.exit("scan_shift: some scan flops of the top are on no chain given")
    for chain, length in sorted(lengths.items()):
        if length == 0:
            sys.exit(f"scan_shift: chain {chain} has no flops")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "netlist.v", "w") as copy:
        for path in args.netlist:
            copy.write(VT_SUFFIX.sub("_ASAP7_75t_R", Path(path).read_text()))
    (out / "scan_shift_tb.sv").write_text(
        "// Generated by scripts/scan_shift.py; do not edit.\n"
        + harness(modules[args.top], lengths, inverted, args.clock, set(args.high), args.extra))
    print(f"harness for {len(lengths)} chains, {max(lengths.values()) + args.extra} shift cycles, in {out}")


if __name__ == "__main__":
    main()
