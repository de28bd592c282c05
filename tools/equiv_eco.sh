#!/usr/bin/env bash
# ==============================================================================
# equiv_eco.sh : eqcheck of the ECO top against release 1.0's
# ==============================================================================
#
# Usage: tools/equiv_eco.sh GOLDEN CANDIDATE OUT_DIR RUN PARTITION_NETLIST...
#        tools/equiv_eco.sh mutant KIND NETLIST OUT_FILE
# RUN is address, held or open, and KIND is read-mux, station or irq-read.
# Only exit 0 of eqcheck is a pass.

set -euo pipefail

lib_dir=$(cd "${SYNTH_LIB_DIR:-build/synth_scratch/liberty}" && pwd -P)

# ------------------------------------------------------------------------------
# Bad copies for the self-test
# ------------------------------------------------------------------------------

if [[ ${1:-} == mutant ]]; then
  mkdir -p "$(dirname "$4")"
  python3 - "$2" "$3" "$4" "$lib_dir" <<'PYTHON'
import glob, re, sys

kind, source, target, lib_dir = sys.argv[1:5]
text = open(source).read()
found = list(re.finditer(r'^\s+(\w+)\s+(\\\S+|\w+)\s+\((.*?)\);', text, re.S | re.M))
master = {m.group(2): m.group(1) for m in found}
span = {m.group(2): m.span() for m in found}
pins = {m.group(2): dict((p, n.strip()) for p, n in re.findall(r'\.(\w+)\(([^()]*)\)', m.group(3)))
        for m in found}
driver = {net: name for name, connections in pins.items()
          for pin, net in connections.items() if pin in ('Y', 'QN', 'Q')}
sequential = re.compile(r'(DFF|SDF|DHL|DLL|ICG)')
buffer = re.compile(r'(BUF|HB)')

def fail(message):
    sys.exit('equiv_eco.sh mutant: ' + message)

def register(name):
    names = [n for n in master if sequential.match(master[n])
             and re.sub(r'\$_\w+$', '', n.lstrip('\\')) == name]
    if len(names) != 1:
        fail(f'register {name} found {len(names)} times')
    return names[0]

def through_buffers(net):
    while net in driver and buffer.match(master[driver[net]]):
        net = pins[driver[net]]['A']
    return driver.get(net)

# Gates in the data cone of one register that read another, nearest first
def readers(sink, source):
    queue, seen = [pins[sink]['D']], set()
    while queue:
        net = queue.pop(0)
        if net in seen or net not in driver or sequential.match(master[driver[net]]):
            continue
        seen.add(net)
        gate = driver[net]
        for pin, wire in pins[gate].items():
            if pin == 'Y':
                continue
            if not buffer.match(master[gate]) and through_buffers(wire) == source:
                yield gate, pin
            queue.append(wire)

# Library cells with their signal pins
library = {}
for path in glob.glob(f'{lib_dir}/asap7sc7p5t_*.lib'):
    for block in re.split(r'\n\s*cell\s*\(', open(path).read())[1:]:
        name = block[:block.index(')')].strip('" ')
        library[name] = sorted(set(re.findall(r'\n\s*pin\s*\(\s*"?(\w+)', block)))

def other_function(cell):
    parts = re.match(r'([A-Z]+)(\d*)(x\w+)_ASAP7_75t_(\w+)$', cell)
    if not parts:
        return None
    swap = {'AOI': 'OAI', 'OAI': 'AOI', 'AO': 'OA', 'OA': 'AO',
            'NAND': 'NOR', 'NOR': 'NAND', 'AND': 'OR', 'OR': 'AND'}
    function = swap.get(parts.group(1))
    choices = sorted(c for c in library if function
                     and re.fullmatch(f'{function}{parts.group(2)}x\\w+_ASAP7_75t_{parts.group(4)}', c)
                     and library[c] == library.get(cell))
    return choices[0] if choices else None

def replace_cell(name, new_text):
    start, end = span[name]
    return text[:start] + new_text + text[end:]

def cell_text(name):
    return text[span[name][0]:span[name][1]]

def swap_function(sink, source):
    global text
    for gate, pin in readers(register(sink), register(source)):
        swapped = other_function(master[gate])
        if swapped:
            text = replace_cell(gate, cell_text(gate).replace(master[gate], swapped, 1))
            print(f'{gate}: {master[gate]} -> {swapped}')
            return
    fail(f'no gate that reads {source} has a cell of another function')

def reconnect(sink, source, other):
    global text
    wrong = pins[register(other)]['QN']
    gate, pin = next(readers(register(sink), register(source)), (None, None))
    if not gate:
        fail(f'no gate reads {source}')
    new_text = re.sub(r'\.' + pin + r'\([^()]*\)', f'.{pin}({wrong})', cell_text(gate), count=1)
    text = replace_cell(gate, new_text)
    print(f'{gate} ({master[gate]}): pin {pin} -> {wrong}')

# CONFIG read of bit 3
if kind == 'read-mux':
    swap_function('u_apb_bridge.read_data_held[3]', 'u_regfile.cfg_awid[3]')

# Command station, bit 3 taken from the spare entry's bit 4
elif kind == 'station':
    reconnect('u_cmd_station.out_data[3]', 'u_cmd_station.spare_data[3]', 'u_cmd_station.spare_data[4]')

# IRQ_ENABLE read of bit 3, inside the cut of the address run
elif kind == 'irq-read':
    reconnect('u_apb_bridge.read_data_held[3]', 'u_regfile.irq_enable[3]', 'u_regfile.irq_enable[2]')

else:
    fail(f'unknown kind {kind}')

open(target, 'w').write(text)
PYTHON
  exit
fi

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

golden=$1
candidate=$2
out_dir=$3
run=$4
shift 4
partitions=("$@")

case $run in
  address | held | open) ;;
  *) echo "equiv_eco.sh: unknown run $run" >&2; exit 5 ;;
esac
(( ${#partitions[@]} )) || { echo "equiv_eco.sh: no partition netlists" >&2; exit 5; }

# eqcheck refuses symbolic links in a path and inputs in its own folder, so it
# runs in the real output folder with every input one folder below.
mkdir -p "$out_dir"
out_dir=$(cd "$out_dir" && pwd -P)
rm -rf "$out_dir/inputs" "$out_dir/report.json" "$out_dir/eqcheck.log" "$out_dir/run.log"
mkdir -p "$out_dir/inputs"

libraries=()
for vt in LVT RVT SLVT; do
  libraries+=("$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib"
              "$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib"
              "$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib"
              "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib"
              "$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
libraries+=("$lib_dir/fakeregfile_128x64.lib" "$lib_dir/fakeram7_128x64.lib")
for file in "${libraries[@]}" "$golden" "$candidate" "${partitions[@]}"; do
  [[ -f $file ]] || { echo "equiv_eco.sh: missing $file" >&2; exit 5; }
done

# Netlist copies and partition stubs
python3 - "$golden" "$candidate" "$out_dir/inputs" "$run" "${partitions[@]}" <<'PYTHON'
import re, sys

golden, candidate, inputs, run = sys.argv[1:5]
partitions = sys.argv[5:]
top = 'oqa_top'

eco_registers = ['u_regfile.irq_enable[%d]' % bit for bit in range(8)] + [
    'u_regfile.irq_request', 'u_regfile.u_irq_sync.first_stage',
    'u_regfile.u_irq_sync.data_out', 'u_regfile.apb_irq']
sequential = re.compile(r'(DFF|SDF|DHL|DLL|ICG)\w*_ASAP7_75t_\w+$')
instance = re.compile(r'^\s+(\w+)\s+(\\\S+|\w+)\s+\((.*?)\);', re.S | re.M)

def fail(message):
    sys.exit('equiv_eco.sh: ' + message)

def split_top(text, path):
    start = re.search(r'\bmodule\s+' + top + r'\s*\(', text)
    if not start:
        fail(f'module {top} not found in {path}')
    end = text.index('endmodule', start.end())
    return text[:start.end()], text[start.end():end], text[end:]

def registers(body):
    return {re.sub(r'\$_\w+$', '', name.lstrip('\\')): name
            for cell, name, _ in instance.findall(body) if sequential.match(cell)}

def remove_output(body, port):
    header_end = body.index(');')
    ports = [p.strip() for p in body[:header_end].split(',')]
    if port not in ports:
        fail(f'port {port} not in the header')
    rest, count = re.subn(r'\boutput(\s*\[\d+:\d+\])?\s+' + port + r'\s*;', r'wire\1 ' + port + ';',
                          body[header_end:], count=1)
    if count != 1:
        fail(f'no output declaration of {port}')
    return ',\n    '.join(p for p in ports if p != port) + rest

def declare(body, text):
    return body.replace(');', ');\n ' + text, 1)

def add_input(body, port, width=1):
    vector = f' [{width - 1}:0]' if width > 1 else ''
    return declare(port + ',\n    ' + body, f'input{vector} {port};')

def cell_match(body, name):
    cell = re.search(re.escape(name) + r'\s+\((.*?)\);', body, re.S)
    if not cell:
        fail(f'no cell {name}')
    return cell

def pin_net(body, name, pin):
    net = re.search(r'\.' + pin + r'\(([^()]*)\)', cell_match(body, name).group(1))
    if not net:
        fail(f'no pin {pin} on {name}')
    return net.group(1).strip()

def set_pin(body, name, pin, net):
    cell = cell_match(body, name)
    text = re.sub(r'\.' + pin + r'\([^()]*\)', f'.{pin}({net})', cell.group(0), count=1)
    return body[:cell.start()] + text + body[cell.end():]

# The flops of this layout have QN alone, so a register's value is ~QN.
def value(body, name):
    return '~' + pin_net(body, name, 'QN')

# Cut of the read data held for an access to 0x014
def cut_read_data(body, found):
    address = 0x014
    terms = [value(body, found['u_apb_bridge.access_valid'])]
    for bit in range(12):
        bit_value = value(body, found[f'u_apb_bridge.access_address[{bit}]'])
        terms.append(bit_value if address >> bit & 1 else bit_value[1:])
    body = add_input(body, 'free_read_data', 8)
    body = declare(body, 'wire read_data_cut_select;')
    lines = [' assign read_data_cut_select = ' + ' & '.join(terms) + ';']
    for bit in range(8):
        name = found[f'u_apb_bridge.read_data_held[{bit}]']
        data = pin_net(body, name, 'D')
        body = set_pin(body, name, 'D', f'read_data_cut_{bit}')
        body = declare(body, f'wire read_data_cut_{bit};')
        lines.append(f' assign read_data_cut_{bit} = read_data_cut_select ? free_read_data[{bit}] : {data};')
    return body + '\n'.join(lines) + '\n'

# IRQ_ENABLE outputs taken from the held input
def hold_irq_enable(body, found):
    lines = []
    for bit in range(8):
        name = found[f'u_regfile.irq_enable[{bit}]']
        net = pin_net(body, name, 'QN')
        body = set_pin(body, name, 'QN', f'irq_enable_unread_{bit}')
        body = declare(body, f'wire irq_enable_unread_{bit};')
        lines.append(f' assign {net} = ~irq_enable_value;')
    return body + '\n'.join(lines) + '\n'

designs = {}
for role, path in (('golden', golden), ('candidate', candidate)):
    head, body, tail = split_top(open(path).read(), path)
    designs[role] = (head, body, tail, registers(body))

# eqcheck lets registers of one design alone go unpaired, so the one-sided
# registers have to be exactly those that the ECO adds.
golden_only = sorted(set(designs['golden'][3]) - set(designs['candidate'][3]))
candidate_only = sorted(set(designs['candidate'][3]) - set(designs['golden'][3]))
if golden_only or candidate_only != sorted(eco_registers):
    fail('registers of one design alone differ from the ECO list: golden ' + ' '.join(golden_only)
         + ', candidate ' + ' '.join(candidate_only))
print(f"registers: golden {len(designs['golden'][3])}, candidate {len(designs['candidate'][3])}, "
      f"candidate alone {len(candidate_only)} (the ECO list)")

for role, (head, body, tail, found) in designs.items():
    body = remove_output(body, 'scan_out')
    if role == 'candidate':
        body = remove_output(body, 'apb_irq')
    if run == 'address':
        body = cut_read_data(body, found)
    if run == 'held':
        body = add_input(body, 'irq_enable_value')
        if role == 'candidate':
            body = hold_irq_enable(body, found)
    open(f'{inputs}/{role}.v', 'w').write(head + body + tail)

stubs = ["/* generated by equiv_eco.sh from the partitions' netlists */"]
for path in partitions:
    text = open(path).read()
    module = re.search(r'\bmodule\s+(\w+)\s*\((.*?)\);', text, re.S)
    if not module:
        fail(f'no module in {path}')
    body = text[module.end():text.index('endmodule', module.end())]
    ports = ', '.join(p.strip() for p in module.group(2).split(','))
    stubs += ['(* blackbox *)', f'module {module.group(1)}({ports});']
    stubs += ['  ' + d for d in re.findall(r'^\s*((?:input|output|inout)\b[^;]*;)', body, re.M)]
    stubs += ['endmodule']
open(f'{inputs}/partitions.v', 'w').write('\n'.join(stubs) + '\n')
PYTHON

# ------------------------------------------------------------------------------
# Job
# ------------------------------------------------------------------------------

constants="scan_en: 0, test_mode: 0"
[[ $run == held ]] && constants+=", irq_enable_value: 0"

liberty_list=$(printf "'%s', " "${libraries[@]}")
cat > "$out_dir/job.yaml" <<JOB
input_paths:
  - ['inputs/golden.v', 'inputs/partitions.v']
  - ['inputs/candidate.v', 'inputs/partitions.v']
verilog_design1_top: 'oqa_top'
verilog_design2_top: 'oqa_top'
liberty_files: [${liberty_list%, }]
mode: replace
golden_x: free
clock: ['clk', 'pclk']
constants: {$constants}
control_rule: off
report_json: report.json
log_file: eqcheck.log
threads: ${EQUIV_THREADS:-8}
budget_wall_s: 1800
JOB

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

set +e
(cd "$out_dir" && eqcheck --config job.yaml > run.log 2>&1)
status=$?
set -e
tail -3 "$out_dir/run.log"

# Compare points as counted in the report
if [[ ! -f $out_dir/report.json ]]; then
  (( status )) || status=5
elif ! python3 - "$out_dir/report.json" <<'PYTHON'
import json, sys
report = json.load(open(sys.argv[1]))
golden, candidate = report['designs']
compared = report['comparison']['compare_points_compared']
skipped = sum(sum(d['compare_points']['skipped'].values()) for d in report['designs'])
print(f"compare points: {compared} compared of {golden['compare_points']['collected']} in the golden"
      f" and {candidate['compare_points']['collected']} in the candidate, {skipped} skipped;"
      f" registers {golden['free_variables']['sequential_outputs']} and"
      f" {candidate['free_variables']['sequential_outputs']}; {report['resources']['wall_s']:.1f} s")
if report['exit_code'] == 0 and (skipped or compared != golden['compare_points']['collected']):
    sys.exit('equiv_eco.sh: a pass that leaves compare points of the golden out')
PYTHON
then
  (( status )) || status=5
fi

if (( status == 0 )); then
  echo "equiv_eco.sh: $run equivalent"
else
  echo "equiv_eco.sh: $run FAILED (eqcheck exit $status)" >&2
fi
exit $status
