#!/usr/bin/env bash
# Scan shift simulation through every chain

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

simulator=verilator
threads=${SCAN_THREADS:-4}
if [ "${1:-}" = "--icarus" ]; then
  simulator=icarus
  shift
fi
if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: $0 [--icarus] NETLIST [PARTITION_NETLIST]"
  echo "  NETLIST is a stitched mce_part or mce_top, PARTITION_NETLIST the mce_part that a top needs"
  echo "  --icarus runs Icarus in four states instead of Verilator, which builds on SCAN_THREADS threads"
  exit 2
fi
netlists=()
for netlist in "$@"; do
  if [ ! -f "$netlist" ]; then
    echo "SCAN FAIL: missing netlist $netlist"
    exit 1
  fi
  netlists+=("$(realpath "$netlist")")
done
tools=(python3 verilator)
[ "$simulator" = icarus ] && tools=(python3 iverilog vvp)
for tool in "${tools[@]}"; do
  if ! command -v $tool > /dev/null; then
    echo "SCAN FAIL: $tool is not installed"
    exit 1
  fi
done
build=$root/build/scan_flush/$(basename "${netlists[0]}" .v)
mkdir -p "$build"
rm -f "$build"/scan_flush_tb.sv "$build"/chains.txt "$build"/scan_flush.log

# Build the cell models: the kit's combinational cells without their timing, in each flavour, and
# flops and clock gates of our own. The kit's flops are UDPs that update in the active region, so a
# flop behind a clock gate would see its neighbour's new value in a zero-delay run. These models
# update with nonblocking assignments instead.
cells=$build/cells.v
cell_folder=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
: > "$cells"
for group in AO OA INVBUF SIMPLE; do
  source_file=$(ls "$cell_folder"/asap7sc7p5t_${group}_RVT_*.v 2> /dev/null | head -n 1)
  if [ -z "$source_file" ]; then
    echo "SCAN FAIL: no $group cells in $cell_folder"
    exit 1
  fi
  for flavour in R L SL; do
    awk '
      /^primitive/ { in_primitive = 1 }
      /^endprimitive/ { in_primitive = 0; next }
      /specify/ && !/endspecify/ { in_specify = 1 }
      /endspecify/ { in_specify = 0; next }
      !in_primitive && !in_specify { print }
    ' "$source_file" | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" >> "$cells"
  done
done
for flavour in R L SL; do
  for drive in 1 2 3 4; do
    cat >> "$cells" << EOF
module SDFHx${drive}_ASAP7_75t_$flavour (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule
EOF
  done
  for drive in 1 2 3; do
    cat >> "$cells" << EOF
module DFFHQNx${drive}_ASAP7_75t_$flavour (output reg QN, input D, input CLK);
  always @(posedge CLK) QN <= ~D;
endmodule
EOF
  done
  cat >> "$cells" << EOF
module DFFASRHQNx1_ASAP7_75t_$flavour (output reg QN, input D, input RESETN, input SETN, input CLK);
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!RESETN) QN <= 1'b1;
    else if (!SETN) QN <= 1'b0;
    else QN <= ~D;
endmodule
EOF
  for drive in 1 2 2p67DC 3 4DC 4 5 5p33DC 6p67DC 8DC; do
    cat >> "$cells" << EOF
module ICGx${drive}_ASAP7_75t_$flavour (output GCLK, input ENA, input SE, input CLK);
  reg open;
  always @(CLK or ENA or SE) if (!CLK) open <= ENA | SE;
  assign GCLK = CLK & open;
endmodule
EOF
  done
  for cell in TAPCELL_ASAP7_75t FILLERxp5_ASAP7_75t FILLER_ASAP7_75t DECAPx1_ASAP7_75t DECAPx2_ASAP7_75t \
              DECAPx4_ASAP7_75t DECAPx6_ASAP7_75t DECAPx10_ASAP7_75t; do
    printf 'module %s_%s;\nendmodule\n' "$cell" "$flavour" >> "$cells"
  done
done

# Trace each chain from scan_out back to scan_in through buffers, inverters, SDFH flops and, at
# the top, the partitions' chains, which gives its length, clock and polarity. The SDFH has only
# QN, so a chain with an odd number of flops inverts. Then write a bench that shifts 0011 repeated,
# then its complement, through every chain at once with scan_mode and scan_en at 1 and every chain
# clock at 100 MHz, and checks each scan_out at every cycle from the chain's length on. The pattern
# of chain k is offset by k cycles, so that a chain fed from its neighbour shows.
echo "tracing the chains in ${netlists[*]}"
python3 - "$build" "${netlists[@]}" << 'EOF'
import re
import sys

build = sys.argv[1]
paths = sys.argv[2:]
token_pattern = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
output_pins = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []
        self.assigns = []


def parse(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    modules = {}
    module = None
    statement = []
    for token in token_pattern.findall(text):
        if token == "endmodule":
            modules[module.name] = module
            module = None
            statement = []
            continue
        statement.append(token)
        if token != ";":
            continue
        if statement[0] == "module":
            module = Module(statement[1])
        elif module is None:
            pass
        elif statement[0] in ("input", "output", "inout", "wire"):
            position = 1
            width = (0, 0)
            if statement[1] == "[":
                width = (int(statement[2]), int(statement[4]))
                position = 6
            for name in statement[position:-1]:
                if name == ",":
                    continue
                module.width[name] = width
                if statement[0] != "wire":
                    module.ports.append(name)
                    module.direction[name] = statement[0]
        elif statement[0] == "assign":
            split = statement.index("=")
            module.assigns.append((statement[1:split], statement[split + 1:-1]))
        else:
            cell = statement[0]
            name = statement[1]
            pins = {}
            depth = 0
            position = 3
            while position < len(statement):
                if statement[position] == "." and depth == 0:
                    pin = statement[position + 1]
                    close = position + 3
                    level = 1
                    while level:
                        level += {"(": 1, ")": -1}.get(statement[close], 0)
                        close += 1
                    pins[pin] = statement[position + 3:close - 1]
                    position = close
                else:
                    position += 1
            module.instances.append((cell, name, pins))
        statement = []
    return modules


def bits(module, tokens):
    """Expand a connection into bit names, most significant first."""
    result = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in ("{", "}", ","):
            position += 1
            continue
        if "'" in token:
            size = int(token.split("'")[0])
            result.extend(["const"] * size)
            position += 1
            continue
        if position + 1 < len(tokens) and tokens[position + 1] == "[":
            if tokens[position + 3] == ":":
                high, low = int(tokens[position + 2]), int(tokens[position + 4])
                step = -1 if high >= low else 1
                result.extend(f"{token}[{index}]" for index in range(high, low + step, step))
                position += 6
            else:
                result.append(f"{token}[{tokens[position + 2]}]")
                position += 4
            continue
        high, low = module.width.get(token, (0, 0))
        if high == low == 0 and token in module.width and token not in module.direction:
            result.append(token)
        elif (high, low) == (0, 0):
            result.append(token)
        else:
            step = -1 if high >= low else 1
            result.extend(f"{token}[{index}]" for index in range(high, low + step, step))
        position += 1
    return result


def port_bits(module, name):
    high, low = module.width[name]
    if module.width[name] == (0, 0):
        return [name]
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


modules = {}
for path in paths:
    modules.update(parse(path))
dut_name = next(iter(parse(paths[0])))
traces = {}


def connections(module):
    """Drivers of every net bit, and the pins of every instance by bit."""
    drivers = {}
    for cell, name, pins in module.instances:
        submodule = modules.get(cell)
        for pin, tokens in pins.items():
            if submodule is not None:
                is_output = submodule.direction.get(pin) == "output"
            else:
                is_output = pin in output_pins
            if not is_output:
                continue
            net_bits = bits(module, tokens)
            for index, net in enumerate(net_bits):
                offset = len(net_bits) - 1 - index
                drivers[net] = (cell, name, pin, offset, pins)
    for left, right in module.assigns:
        for net, source in zip(bits(module, left), bits(module, right)):
            drivers[net] = ("assign", source, None, None, None)
    return drivers


def pin_net(module, pins, pin, offset=0):
    net_bits = bits(module, pins[pin])
    return net_bits[len(net_bits) - 1 - offset]


def clock_port(module, drivers, net):
    """Follow a clock pin back through buffers, inverters and clock gates to a port."""
    for _ in range(256):
        if net in module.direction and module.direction[net] == "input":
            return net
        base = net.split("[")[0]
        if module.direction.get(base) == "input":
            return net
        driver = drivers.get(net)
        if driver is None:
            return None
        cell, name, pin, offset, pins = driver
        if cell == "assign":
            net = name
        elif cell.startswith("ICG"):
            net = pin_net(module, pins, "CLK")
        elif re.match(r"(BUF|INV|CKINV|HB)", cell):
            net = pin_net(module, pins, "A")
        else:
            return None
    return None


def trace(module_name):
    """Trace every chain of a module, with its sub-chains, and check that every scan flop is on one."""
    if module_name in traces:
        return traces[module_name]
    module = modules[module_name]
    drivers = connections(module)
    outputs = port_bits(module, "scan_out")
    chains = {}
    problems = []
    seen = {}
    for out in outputs:
        index = int(out.split("[")[1].rstrip("]")) if "[" in out else 0
        net = out
        length = 0
        polarity = 0
        clocks = set()
        error = None
        for _ in range(200000):
            if net == f"scan_in[{index}]":
                break
            if net.startswith("scan_in["):
                error = f"reaches {net}"
                break
            driver = drivers.get(net)
            if driver is None:
                error = f"net {net} has no driver"
                break
            cell, name, pin, offset, pins = driver
            if cell == "assign":
                net = name
            elif cell.startswith("SDFH"):
                if name in seen:
                    error = f"flop {name} is also on chain {seen[name]}"
                    break
                seen[name] = index
                length += 1
                polarity ^= 1
                clock = clock_port(module, drivers, pin_net(module, pins, "CLK"))
                clocks.add(clock or f"none ({name})")
                net = pin_net(module, pins, "SI")
            elif re.match(r"(BUF|HB)", cell):
                net = pin_net(module, pins, "A")
            elif re.match(r"(INV|CKINV)", cell):
                polarity ^= 1
                net = pin_net(module, pins, "A")
            elif cell in modules and pin == "scan_out":
                inner = trace(cell)["chains"].get(offset)
                if inner is None or inner["error"]:
                    error = f"enters {name}, whose chain {offset} is broken"
                    break
                length += inner["length"]
                polarity ^= inner["polarity"]
                for clock in inner["clocks"]:
                    outer = pin_net(module, pins, clock) if clock in pins else None
                    clocks.add(clock_port(module, drivers, outer) if outer else f"none ({name}.{clock})")
                net = pin_net(module, pins, "scan_in", offset)
            else:
                error = f"net {net} is driven by {cell} {name}.{pin}"
                break
        else:
            error = "does not end"
        chains[index] = {"length": length, "polarity": polarity, "clocks": sorted(clocks), "error": error}
    flops = [name for cell, name, pins in module.instances if cell.startswith("SDFH")]
    missing = [name for name in flops if name not in seen]
    if missing:
        problems.append(f"{len(missing)} scan flops of {module_name} are on no chain, first {missing[0]}")
    traces[module_name] = {"chains": chains, "problems": problems, "flops": len(flops)}
    return traces[module_name]


result = trace(dut_name)
dut = modules[dut_name]
chains = result["chains"]
problems = list(result["problems"])
for name, sub in traces.items():
    if name != dut_name:
        problems.extend(sub["problems"])
        problems.extend(f"{name} chain {index} {chain['error']}" for index, chain in sub["chains"].items() if chain["error"])
count = len(chains)
with open(f"{build}/chains.txt", "w") as report:
    for index in sorted(chains):
        chain = chains[index]
        state = f"BROKEN: {chain['error']}" if chain["error"] else f"length {chain['length']}, " + ("inverting" if chain["polarity"] else "plain")
        report.write(f"chain {index:3d}  {','.join(chain['clocks']) or '-':12s} {state}\n")
        if chain["error"]:
            problems.append(f"chain {index} {chain['error']}")
        if len(chain["clocks"]) > 1:
            problems.append(f"chain {index} mixes clocks {' '.join(chain['clocks'])}")
    for problem in problems:
        report.write(f"problem: {problem}\n")

# clocks that the chains use, and the bench around the netlist
clock_ports = sorted({clock for chain in chains.values() for clock in chain["clocks"] if not clock.startswith("none")})
longest = max((chain["length"] for chain in chains.values()), default=0)
phase = (longest // 4 + 2) * 4
cycles = 2 * phase + longest + 4
lines = ["`timescale 1ns/1ps", "", "module scan_flush_tb;", ""]
lines.append(f"  localparam int CHAINS = {count};")
lines.append(f"  localparam int PHASE = {phase};")
lines.append(f"  localparam int CYCLES = {cycles};")
lines += ["", "  reg clock = 1'b0;", "  reg [CHAINS-1:0] scan_in = '0;", "  wire [CHAINS-1:0] scan_out;",
          "  int length [CHAINS];", "  bit polarity [CHAINS];", "  int checked [CHAINS];", "  int errors [CHAINS];",
          "  int failed = 0;", "", "  always #5 clock = ~clock;", ""]
connections_text = []
for port in dut.ports:
    if port in ("scan_in", "scan_out"):
        connections_text.append(f"    .{port}({port})")
    elif port in ("scan_en", "scan_mode"):
        connections_text.append(f"    .{port}(1'b1)")
    elif port in clock_ports:
        connections_text.append(f"    .{port}(clock)")
    elif any(bit in clock_ports for bit in port_bits(dut, port)):
        connections_text.append(f"    .{port}({{{len(port_bits(dut, port))}{{clock}}}})")
    elif dut.direction[port] == "input":
        connections_text.append(f"    .{port}('0)")
    else:
        connections_text.append(f"    .{port}()")
lines.append(f"  {dut_name} dut (")
lines.append(",\n".join(connections_text))
lines += ["  );", ""]
lines.append("  function automatic bit pattern(input int chain, input int cycle);")
lines.append("    return ((cycle + chain) % 4 >= 2) ^ (cycle >= PHASE);")
lines.append("  endfunction")
lines += ["", "  initial begin"]
for index in sorted(chains):
    chain = chains[index]
    lines.append(f"    length[{index}] = {chain['length'] if not chain['error'] else 0};")
    lines.append(f"    polarity[{index}] = {chain['polarity']};")
lines += [
    "    for (int chain = 0; chain < CHAINS; chain++) begin",
    "      checked[chain] = 0;",
    "      errors[chain] = 0;",
    "    end",
    f"    $display(\"SCAN shifting %0d cycles through %0d chains, clocks {' '.join(clock_ports)}\", CYCLES, CHAINS);",
    "    for (int cycle = 0; cycle <= CYCLES; cycle++) begin",
    "      @(negedge clock);",
    "      for (int chain = 0; chain < CHAINS; chain++) begin",
    "        int first;",
    "        first = cycle - length[chain];",
    "        if (length[chain] > 0 && first >= 0) begin",
    "          checked[chain]++;",
    "          if (scan_out[chain] !== (pattern(chain, first) ^ polarity[chain])) begin",
    "            if (errors[chain] == 0) begin",
    "              $display(\"SCAN chain %0d: %b at cycle %0d, expected %b\", chain, scan_out[chain], cycle, pattern(chain, first) ^ polarity[chain]);",
    "            end",
    "            errors[chain]++;",
    "          end",
    "        end",
    "        if (cycle < CYCLES) begin",
    "          scan_in[chain] = pattern(chain, cycle);",
    "        end",
    "      end",
    "      if (cycle % 1000 == 0) begin",
    "        $display(\"SCAN cycle %0d of %0d\", cycle, CYCLES);",
    "      end",
    "    end",
    "    for (int chain = 0; chain < CHAINS; chain++) begin",
    "      if (length[chain] == 0 || errors[chain] > 0 || checked[chain] < 2 * PHASE) begin",
    "        failed++;",
    "      end",
    "      $display(\"SCAN chain %0d length %0d %s: %0d cycles checked, %0d wrong\", chain, length[chain],",
    "               length[chain] == 0 ? \"broken\" : polarity[chain] ? \"inverting\" : \"plain\", checked[chain],",
    "               errors[chain]);",
    "    end",
    "    if (failed > 0) begin",
    "      $display(\"SCAN FAIL: %0d of %0d chains\", failed, CHAINS);",
    "    end else begin",
    "      $display(\"SCAN PASS\");",
    "    end",
    "    $finish;",
    "  end",
    "",
    "endmodule",
]
with open(f"{build}/scan_flush_tb.sv", "w") as bench:
    bench.write("\n".join(lines) + "\n")
print(f"{count} chains, longest {longest} flops, clocks {' '.join(clock_ports)}")
for name, sub in traces.items():
    print(f"{name}: {sub['flops']} scan flops")
sys.exit(1 if problems else 0)
EOF
traced=$?
cat "$build/chains.txt" 2> /dev/null
if [ ! -f "$build/scan_flush_tb.sv" ]; then
  echo "SCAN FAIL: the chains could not be traced"
  exit 1
fi

# Compile and run. Verilator takes about 150 s for the partition on one thread and 330 s for the
# top on four. Icarus runs the partition in about 2 minutes but did not finish elaborating the top
# in 12 minutes.
extra=()
if grep -q "fakeregfile_128x64" "${netlists[0]}"; then
  extra+=(sim/fakeregfile_128x64.sv)
fi
start=$SECONDS
if [ "$simulator" = icarus ]; then
  echo "compiling with Icarus"
  if ! iverilog -g2012 -o "$build/scan_flush.vvp" -s scan_flush_tb "$cells" "${extra[@]}" "${netlists[@]}" \
         "$build/scan_flush_tb.sv" > "$build/compile.log" 2>&1; then
    tail -n 20 "$build/compile.log"
    echo "SCAN FAIL: Icarus could not compile the bench, see $build/compile.log"
    exit 1
  fi
  run=(vvp -n "$build/scan_flush.vvp")
else
  echo "compiling with Verilator"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$threads" --top-module scan_flush_tb \
         -Mdir "$build/obj" -o scan_flush "$cells" "${extra[@]}" "${netlists[@]}" "$build/scan_flush_tb.sv" \
         > "$build/compile.log" 2>&1; then
    tail -n 20 "$build/compile.log"
    echo "SCAN FAIL: Verilator could not compile the bench, see $build/compile.log"
    exit 1
  fi
  run=("$build/obj/scan_flush")
fi
echo "compiled in $((SECONDS - start)) s, shifting"
start=$SECONDS
timeout 3600 "${run[@]}" > "$build/scan_flush.log" 2>&1
status=$?
grep '^SCAN' "$build/scan_flush.log"
echo "ran in $((SECONDS - start)) s"
verdict=$(grep '^SCAN \(PASS\|FAIL\)' "$build/scan_flush.log" | tail -n 1)
if [ $status -ne 0 ] || [ "$verdict" != "SCAN PASS" ]; then
  [ -z "$verdict" ] && echo "SCAN FAIL: the bench ended without a verdict (exit $status)"
  exit 1
fi
if [ $traced -ne 0 ]; then
  echo "SCAN FAIL: the shift passed, but the netlist has the problems listed above"
  exit 1
fi
