#!/bin/bash
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/own_checks/scan_shift
build=$root/build/umbrail_xbar
mkdir -p "$work"
rm -f "$work/chains.hex" "$work/scan_shift.vvp"

fail() {
  echo "scan_shift: FAIL, $1"
  exit 1
}

for tool in python3 yosys iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
test -n "${FLOW_HOME:-}" || fail "FLOW_HOME is not set"

# NETLIST
# The placed netlist is used when it exists. Before that, global placement
# already has stitched chains, so its database is written out as Verilog.
netlist=${1:-}
if [ -z "$netlist" ]; then
  if [ -s "$build/3_place.v" ]; then
    netlist=$build/3_place.v
  elif [ -s "$build/3_1_gplace.odb" ]; then
    netlist=$work/3_1_gplace.v
    if [ ! -s "$netlist" ] || [ "$build/3_1_gplace.odb" -nt "$netlist" ]; then
      command -v openroad > /dev/null || fail "openroad is not on PATH"
      echo "read_db $build/3_1_gplace.odb" > "$work/write_netlist.tcl"
      echo "write_verilog $netlist.part" >> "$work/write_netlist.tcl"
      openroad -exit -no_init -threads 1 "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
        && mv "$netlist.part" "$netlist" \
        || fail "could not write the netlist of 3_1_gplace.odb (log in $work/write_netlist.log)"
    fi
  else
    fail "no stitched netlist (3_place.v or 3_1_gplace.odb) in $build"
  fi
fi
chain_file=${2:-$build/scan_chains.txt}
test -s "$netlist" || fail "netlist $netlist is missing"
test -s "$chain_file" || fail "chain file $chain_file is missing"
echo "scan_shift: netlist $netlist, chains $chain_file"

# CELL MODELS
# Functional models come from the TT Liberty of every Vt. read_liberty leaves
# out the clock gates, which use the project model instead.
liberty=$FLOW_HOME/platforms/asap7/lib/NLDM
if [ ! -s "$work/cells.v" ]; then
  commands=""
  for vt in RVT LVT SLVT; do
    for group in AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
                 OA_${vt}_TT_nldm_211120.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib; do
      test -s "$liberty/asap7sc7p5t_$group" || fail "$liberty/asap7sc7p5t_$group is missing"
      commands="$commands read_liberty -ignore_miss_func -ignore_miss_dir $liberty/asap7sc7p5t_$group;"
    done
  done
  yosys -q -l "$work/cells.log" -p "$commands write_verilog -noattr $work/cells.v.part" > /dev/null \
    && mv "$work/cells.v.part" "$work/cells.v" \
    || fail "could not build cell models from Liberty (log in $work/cells.log)"
fi
models="$root/tb/models/fakeregfile_128x64.v $root/tb/models/ICGx1_ASAP7_75t_R.v"
for model in $models; do
  test -s "$model" || fail "$model is missing"
done

# CHAIN TRACE
# Each chain is followed from scan_in through SI pins, buffers and inverters to
# scan_out. That gives its length and inversion parity and must agree with the
# chain file. Masters without a model get a stub: clock gates become the ICGx1
# model, and cells without pins (taps, fillers) an empty module.
python3 - "$netlist" "$chain_file" "$work" $work/cells.v $models <<'EOF'
import re
import sys
from collections import defaultdict, deque

netlist_path, chain_path, work = sys.argv[1:4]
model_paths = sys.argv[4:]
CHAINS = 8
problems = []

# Pin directions of every modelled master
directions = {}
for path in model_paths:
    text = re.sub(r"//[^\n]*", "", open(path).read())
    for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
        pins = {}
        direction = None
        for word in re.findall(r"\[[^\]]*\]|[A-Za-z_]\w*|[;)]", body):
            if word in ("input", "output"):
                direction = word
            elif word in (";", ")"):
                direction = None
            elif direction and word[0] != "[" and word not in ("reg", "wire", "logic"):
                pins[word] = direction
        directions[name] = pins

# Netlist statements
token = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[().,;=\[\]{}:]")
text = open(netlist_path).read()
text = re.sub(r"//[^\n]*", "", text)
text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
tokens = token.findall(text)

def read_net(position):
    item = tokens[position]
    if item.startswith("\\"):
        return item, position + 1
    if item[0].isdigit():
        return "const:" + item, position + 1
    if position + 3 < len(tokens) and tokens[position + 1] == "[" and tokens[position + 3] == "]":
        return "%s[%s]" % (item, tokens[position + 2]), position + 4
    if position + 5 < len(tokens) and tokens[position + 1] == "[" and tokens[position + 3] == ":":
        sys.exit("scan_shift: part select %s[%s:%s] in the netlist is not supported" % (item, tokens[position + 2], tokens[position + 4]))
    return item, position + 1

alias = {}

def find(net):
    while alias.get(net, net) != net:
        net = alias[net]
    return net

def join(first, second):
    first, second = find(first), find(second)
    if first != second:
        alias[first] = second

instances = {}
loads = defaultdict(list)
position = 0
while position < len(tokens):
    item = tokens[position]
    if item in ("module", "input", "output", "inout", "wire", "endmodule"):
        while position < len(tokens) and tokens[position] != ";" and item != "endmodule":
            position += 1
        position += 1
        continue
    if item == "assign":
        left, position = read_net(position + 1)
        right, position = read_net(position + 1)
        join(left, right)
        position += 1
        continue
    master, name = item, tokens[position + 1]
    position += 3
    pins = {}
    while tokens[position] != ")":
        if tokens[position] == ",":
            position += 1
            continue
        pin = tokens[position + 1]
        position += 3
        nets = []
        if tokens[position] == "{":
            position += 1
            while tokens[position] != "}":
                if tokens[position] == ",":
                    position += 1
                    continue
                net, position = read_net(position)
                nets.append(net)
            position += 1
        elif tokens[position] != ")":
            net, position = read_net(position)
            nets.append(net)
        position += 1
        pins[pin] = nets
    position += 2
    instances[name] = (master, pins)

for name, (master, pins) in instances.items():
    for pin, nets in pins.items():
        if directions.get(master, {}).get(pin) == "input":
            for net in nets:
                loads[find(net)].append((name, pin))

# Stub models
stubs = []
for master in sorted({master for master, pins in instances.values()}):
    if master in directions:
        continue
    if master.startswith("ICG"):
        stubs.append("module %s (input CLK, input ENA, input SE, output GCLK);\n"
                     "  ICGx1_ASAP7_75t_R u_model (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\nendmodule\n" % master)
        directions[master] = directions["ICGx1_ASAP7_75t_R"]
    elif all(not any(pins.values()) for other, pins in instances.values() if other == master):
        stubs.append("module %s ();\nendmodule\n" % master)
    else:
        problems.append("no model for master %s" % master)
with open(work + "/stubs.v", "w") as handle:
    handle.write("\n".join(stubs))

# Chain file
expected = {}
for line in open(chain_path):
    fields = line.split()
    if fields and fields[0] == "chain":
        current = int(fields[1])
        expected[current] = {"length": int(fields[3]), "order": []}
    elif fields:
        expected[current]["order"].append(fields[0])

def scan_flop(master):
    return master.startswith("SDF")

def reach(net, parity):
    # Flop SI pins and scan_out ports behind buffers and inverters.
    found, outputs = [], []
    queue = deque([(find(net), parity, 0)])
    while queue:
        net, parity, hops = queue.popleft()
        outputs += [(port, parity) for port in ports_on.get(net, [])]
        for name, pin in loads.get(net, []):
            master, pins = instances[name]
            if scan_flop(master) and pin == "SI":
                found.append((name, parity))
            elif pin == "A" and "Y" in pins and pins["Y"] and hops < 16:
                if re.match(r"(BUF|HB)", master):
                    queue.append((find(pins["Y"][0]), parity, hops + 1))
                elif re.match(r"(INV|CKINV)", master):
                    queue.append((find(pins["Y"][0]), parity ^ 1, hops + 1))
    return found, outputs

ports_on = defaultdict(list)
for chain in range(CHAINS):
    ports_on[find("scan_out[%d]" % chain)].append("scan_out[%d]" % chain)

on_chain = set()
table = []
broken = 0
for chain in range(CHAINS):
    order, parity, error = [], 0, None
    found, outputs = reach("scan_in[%d]" % chain, 0)
    while error is None:
        if len(found) > 1:
            error = "%d scan inputs hang on one net after stage %d" % (len(found), len(order))
            break
        if not found:
            if ("scan_out[%d]" % chain) in [port for port, _ in outputs]:
                parity = [bit for port, bit in outputs if port == "scan_out[%d]" % chain][0]
                break
            error = "broken after stage %d (%s): no scan input and no scan_out behind it" % (
                len(order), order[-1].lstrip("\\") if order else "scan_in[%d]" % chain)
            break
        if outputs:
            error = "scan_out %s taps the chain at stage %d" % (outputs[0][0], len(order))
            break
        name, parity = found[0]
        if name in on_chain:
            error = "%s is reached twice" % name.lstrip("\\")
            break
        on_chain.add(name)
        order.append(name)
        pins = instances[name][1]
        if not pins.get("QN"):
            error = "%s has no QN net" % name.lstrip("\\")
            break
        found, outputs = reach(pins["QN"][0], parity ^ 1)

    names = [name.lstrip("\\").replace("\\", "") for name in order]
    want = expected.get(chain)
    if want is None:
        problems.append("chain %d is not in the chain file" % chain)
        length = len(order)
    else:
        length = want["length"]
        if len(want["order"]) != length:
            problems.append("chain %d: the chain file lists %d flops for a length of %d" % (chain, len(want["order"]), length))
    if error:
        broken += 1
        parity = length % 2
        print("scan_shift: chain %d trace fails, %s" % (chain, error))
    else:
        print("scan_shift: chain %d traced, %d stages, parity %d" % (chain, len(order), parity))
        if want is not None and len(order) != length:
            problems.append("chain %d: %d stages in the netlist, %d in the chain file" % (chain, len(order), length))
        elif want is not None and names != want["order"]:
            index = next(i for i, (a, b) in enumerate(zip(names, want["order"])) if a != b)
            problems.append("chain %d: stage %d is %s in the netlist and %s in the chain file" % (chain, index, names[index], want["order"][index]))
    table += [length, parity]

flops = {name for name, (master, pins) in instances.items() if scan_flop(master)}
if flops - on_chain:
    problems.append("%d scan flops are on no chain, for example %s" % (len(flops - on_chain), sorted(flops - on_chain)[0].lstrip("\\")))
print("scan_shift: %d scan flops in the netlist, %d on chains" % (len(flops), len(on_chain)))

with open(work + "/chains.hex", "w") as handle:
    handle.write("\n".join("%08x" % value for value in table) + "\n")
for problem in problems:
    print("scan_shift: %s" % problem)
sys.exit(1 if problems or broken else 0)
EOF
trace=$?
test -s "$work/chains.hex" || fail "the chain trace did not finish"

# SIMULATE
iverilog -g2012 -s scan_shift_tb -o "$work/scan_shift.vvp" "$work/cells.v" "$work/stubs.v" $models \
  "$netlist" "$root/tests/cases/scan_shift_tb.v" > "$work/compile.log" 2>&1
status=$?
grep -i "error" "$work/compile.log" | head -20
if [ $status -ne 0 ] || [ ! -s "$work/scan_shift.vvp" ]; then
  fail "the netlist does not compile in Icarus (log in $work/compile.log)"
fi

timeout 3600 vvp -n "$work/scan_shift.vvp" +chains="$work/chains.hex" > "$work/run.log" 2>&1
status=$?
grep "^scan_shift:" "$work/run.log"
if [ $status -eq 124 ]; then
  fail "the simulation timed out"
fi
if [ $status -ne 0 ] || ! grep -q "^scan_shift: PASS" "$work/run.log"; then
  fail "see $work/run.log"
fi
if [ $trace -ne 0 ]; then
  fail "the chains in the netlist do not match the chain file"
fi
