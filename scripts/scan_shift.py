#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
import traceback
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get('FLOW_HOME', '/opt/orfs/flow'))
PLATFORM = FLOW_HOME / 'platforms' / 'asap7'
MODEL_FILES = ['asap7sc7p5t_SIMPLE_RVT_TT_201020.v', 'asap7sc7p5t_INVBUF_RVT_TT_201020.v',
               'asap7sc7p5t_AO_RVT_TT_201020.v', 'asap7sc7p5t_OA_RVT_TT_201020.v',
               'asap7sc7p5t_SEQ_RVT_TT_220101.v', 'empty.v']
MACROS = ['fakeram_256x64', 'fakeram_256x128']
THRESHOLDS = ['R', 'L', 'SL']
CHAINS = 16
PCLK_CHAIN = 15
SHIFT_PERIOD_NS = 5.0
EXTRA_CYCLES = 128

# Icarus reports these for the kit models and builds them anyway.
KNOWN_COMPILE_NOTES = [
    re.compile(r'sorry: ifnone with an edge-sensitive path is not supported\.$'),
]


class CheckError(Exception):
    pass


def verdict(passed, text):
    print(('PASS ' if passed else 'FAIL ') + text)
    return 0 if passed else 1


# cell models

BEHAVIORAL = {
    'SDFH': 'module {name} (QN, D, SE, SI, CLK);\n  output reg QN;\n  input D, SE, SI, CLK;\n'
            '  always @(posedge CLK) QN <= ~(SE ? SI : D);\nendmodule',
    'DFFHQN': 'module {name} (QN, D, CLK);\n  output reg QN;\n  input D, CLK;\n'
              '  always @(posedge CLK) QN <= ~D;\nendmodule',
    'ICG': 'module {name} (GCLK, ENA, SE, CLK);\n  output GCLK;\n  input ENA, SE, CLK;\n  reg enable;\n'
           '  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;\n  assign GCLK = CLK & enable;\nendmodule',
}


def cell_models(work, behavioral=False):
    # The kit ships RVT models only, so the LVT and SLVT cells are made from them by renaming.
    output = work / ('asap7_cells_behavioral.v' if behavioral else 'asap7_cells.v')
    pins = {}
    parts = []
    for name in MODEL_FILES:
        path = PLATFORM / 'verilog' / 'stdcell' / name
        if not path.is_file():
            raise CheckError(f'cell model {path} is missing')
        text = path.read_text()
        if behavioral:
            # Verilator lets the kit's flop primitives take the new value of the flop before them at the same edge,
            # so the scan flop, flop and clock gate are replaced by always blocks of the same function.
            def replace(match):
                family = re.match(r'(SDFH|DFFHQN|ICG)', match.group(1))
                return BEHAVIORAL[family.group(1)].format(name=match.group(1)) if family else match.group()
            edited = re.sub(r'\bmodule\s+(\w+)\s*\(.*?\bendmodule', replace, text, flags=re.S)
        else:
            # Every flop output gets 20 ps, because with zero-delay clock buffers a flop deeper in the tree would
            # otherwise take the new value of the flop before it at the same edge.
            edited, count = re.subn(r'\bbuf \((QN?), int_fwire_(IQN?)\);', r'buf #0.02 (\1, int_fwire_\2);', text)
            if name.startswith('asap7sc7p5t_SEQ') and count == 0:
                raise CheckError(f'no flop output found to delay in {path}')
        for threshold in THRESHOLDS:
            parts.append(re.sub(r'_ASAP7_75t_R\b', f'_ASAP7_75t_{threshold}', edited))
        for module in re.findall(r'\bmodule\s+(\w+_ASAP7_75t_R)\s*;', text):
            pins[module] = {}
        for module, header, body in re.findall(r'\bmodule\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\);(.*?)\bendmodule', text,
                                               re.S):
            directions = {}
            for direction, names in re.findall(r'^\s*(input|output)\s+([^;]+);', body, re.M):
                for pin in names.split(','):
                    directions[pin.strip()] = direction
            for threshold in THRESHOLDS:
                pins[f'{module}_ASAP7_75t_{threshold}'] = {pin: (directions[pin], 1) for pin in
                                                          [p.strip() for p in header.split(',')]}
    output.write_text(''.join(parts))
    return output, pins


def sram_stub(work):
    # Ports and widths come from the macro LEFs. Outputs are unknown, because no memory content is modelled.
    output = work / 'sram_stub.v'
    pins = {}
    lines = []
    for macro in MACROS:
        lef = PLATFORM / 'lef' / f'{macro}.lef'
        if not lef.is_file():
            raise CheckError(f'macro LEF {lef} is missing')
        text = lef.read_text()
        ports = {}
        for pin, direction in re.findall(r'^\s*PIN\s+(\S+)\s.*?^\s*DIRECTION\s+(\w+)', text, re.M | re.S):
            match = re.fullmatch(r'(\w+)(?:\[(\d+)\])?', pin)
            if not match:
                raise CheckError(f'pin {pin} of {lef} is not understood')
            base, index = match.group(1), match.group(2)
            if direction == 'INOUT':
                continue
            width, _ = ports.get(base, (0, direction))
            ports[base] = (max(width, int(index) + 1 if index is not None else 1), direction)
        if not ports:
            raise CheckError(f'no signal pin found in {lef}')
        pins[macro] = {name: ('output' if direction == 'OUTPUT' else 'input', width)
                       for name, (width, direction) in ports.items()}
        lines.append(f'module {macro} ({", ".join(sorted(ports))});')
        for name, (width, direction) in sorted(ports.items()):
            vector = f'[{width - 1}:0] ' if width > 1 else ''
            lines.append(f'  {"output" if direction == "OUTPUT" else "input"} {vector}{name};')
            if direction == 'OUTPUT':
                lines.append(f"  assign {name} = {{{width}{{1'bx}}}};")
        lines.append('endmodule')
    output.write_text('\n'.join(lines) + '\n')
    return output, pins


def run(command, log, timeout):
    start = time.monotonic()
    try:
        with open(log, 'w') as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        raise CheckError(f'{command[0]} is not installed')
    except subprocess.TimeoutExpired:
        raise CheckError(f'{command[0]} timed out after {timeout} s (log {log})')
    return result.returncode, time.monotonic() - start


def compile_icarus(sources, top, work, timeout):
    image = work / f'{top}.vvp'
    log = work / 'iverilog.log'
    status, seconds = run(['iverilog', '-g2012', '-o', str(image), '-s', top] + [str(s) for s in sources], log,
                          timeout)
    unknown = [line for line in log.read_text().splitlines()
               if line.strip() and not any(note.search(line) for note in KNOWN_COMPILE_NOTES)]
    if status != 0 or unknown:
        shown = '\n'.join(unknown[:10])
        raise CheckError(f'iverilog failed (status {status}, log {log}):\n{shown}')
    return image, seconds


def compile_verilator(sources, top, work, jobs, timeout):
    build = work / 'verilator'
    log = work / 'verilator.log'
    command = ['verilator', '--binary', '--timing', '-j', str(jobs), '-Wno-fatal', '-Wno-lint', '-Wno-style',
               '--x-assign', 'unique', '--x-initial', 'unique', '--top-module', top, '--Mdir', str(build), '-o', top]
    status, seconds = run(command + [str(s) for s in sources], log, timeout)
    unknown = [line for line in log.read_text().splitlines()
               if line.startswith('%') and not line.startswith('%Warning-SPECIFYIGN')]
    if status != 0 or unknown:
        shown = '\n'.join(unknown[:10])
        raise CheckError(f'verilator failed (status {status}, log {log}):\n{shown}')
    return build / top, seconds


# netlist

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}.,;:=])
  | (?P<bad>.)
""", re.X | re.S)


class Netlist:
    def __init__(self, path, cell_pins):
        self.path = path
        self.cell_pins = cell_pins
        self.ports = {}
        self.ranges = {}
        self.masters = {}
        self.connections = {}
        self.drivers = defaultdict(list)
        self.parse(Path(path).read_text())

    def tokens(self, text):
        line = 1
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            value = match.group()
            if kind == 'bad':
                raise CheckError(f'{self.path}:{line}: cannot parse {value!r}')
            if kind == 'escaped':
                yield kind, value[1:], line
            elif kind not in ('space', 'comment'):
                yield kind, value, line
            line += value.count('\n')

    def parse(self, text):
        tokens = list(self.tokens(text))
        self.tokens_list = tokens
        self.position = 0
        modules = 0
        while self.position < len(tokens):
            self.expect('module')
            modules += 1
            if modules > 1:
                raise CheckError(f'{self.path}:{self.line()}: more than one module; a flat netlist is needed')
            self.module_name = self.take_name()
            self.expect('(')
            if self.peek() != ')':
                self.take_name()
                while self.accept(','):
                    self.take_name()
            self.expect(')')
            self.expect(';')
            while not self.accept('endmodule'):
                self.item()
        if modules == 0:
            raise CheckError(f'{self.path}: no module found')
        for port, direction in self.ports.items():
            if direction == 'input':
                for bit in self.bits_of(port):
                    self.drivers[bit].append(('port', port))
        del self.tokens_list

    def line(self):
        index = min(self.position, len(self.tokens_list) - 1)
        return self.tokens_list[index][2]

    def peek(self):
        if self.position >= len(self.tokens_list):
            raise CheckError(f'{self.path}: unexpected end of file')
        return self.tokens_list[self.position][1]

    def next(self):
        value = self.peek()
        self.position += 1
        return value

    def accept(self, value):
        if self.position < len(self.tokens_list):
            kind, text, _ = self.tokens_list[self.position]
            if text == value and kind in ('name', 'punct'):
                self.position += 1
                return True
        return False

    def expect(self, value):
        if not self.accept(value):
            raise CheckError(f'{self.path}:{self.line()}: expected {value!r}, found {self.peek()!r}')

    def take_name(self):
        kind, value, line = self.tokens_list[self.position]
        if kind not in ('name', 'escaped'):
            raise CheckError(f'{self.path}:{line}: expected a name, found {value!r}')
        self.position += 1
        return value

    def take_integer(self):
        kind, value, line = self.tokens_list[self.position]
        if kind != 'number' or not value.isdigit():
            raise CheckError(f'{self.path}:{line}: expected an index, found {value!r}')
        self.position += 1
        return int(value)

    def item(self):
        line = self.line()
        keyword = self.tokens_list[self.position][0] == 'name'
        word = self.take_name()
        if keyword and word in ('input', 'output', 'inout', 'wire'):
            bounds = None
            if self.accept('['):
                msb = self.take_integer()
                self.expect(':')
                lsb = self.take_integer()
                self.expect(']')
                bounds = (msb, lsb)
            while True:
                name = self.take_name()
                if name in self.ranges and self.ranges[name] != bounds:
                    raise CheckError(f'{self.path}:{line}: {name} is declared with two widths')
                self.ranges[name] = bounds
                if word != 'wire':
                    self.ports[name] = word
                if not self.accept(','):
                    break
            self.expect(';')
        elif keyword and word == 'assign':
            while True:
                target = self.expression()
                self.expect('=')
                source = self.expression()
                if len(target) != len(source):
                    raise CheckError(f'{self.path}:{line}: assign of {len(source)} bits to {len(target)}')
                for left, right in zip(target, source):
                    if left[0] == 'const':
                        raise CheckError(f'{self.path}:{line}: assign to a constant')
                    self.drivers[left].append(('assign', right))
                if not self.accept(','):
                    break
            self.expect(';')
        else:
            master = word
            name = self.take_name()
            if name in self.masters:
                raise CheckError(f'{self.path}:{line}: instance {name} appears twice')
            pins = self.cell_pins.get(master)
            if pins is None:
                raise CheckError(f'{self.path}:{line}: no model for cell {master} ({name})')
            self.masters[name] = master
            connections = {}
            self.expect('(')
            if self.peek() != ')':
                while True:
                    self.expect('.')
                    pin = self.take_name()
                    if pin not in pins:
                        raise CheckError(f'{self.path}:{line}: {master} has no pin {pin}')
                    self.expect('(')
                    bits = [] if self.peek() == ')' else self.expression()
                    self.expect(')')
                    direction, width = pins[pin]
                    if bits and len(bits) != width:
                        raise CheckError(f'{self.path}:{line}: pin {name}/{pin} takes {width} bits, given {len(bits)}')
                    connections[pin] = bits
                    if direction == 'output':
                        for offset, bit in enumerate(bits):
                            if bit[0] == 'const':
                                raise CheckError(f'{self.path}:{line}: output {name}/{pin} is tied to a constant')
                            self.drivers[bit].append((name, pin if width == 1 else f'{pin}[{width - 1 - offset}]'))
                    if not self.accept(','):
                        break
            self.expect(')')
            self.expect(';')
            self.connections[name] = connections

    def bits_of(self, name, select=None):
        bounds = self.ranges.get(name)
        if select is None:
            if bounds is None:
                return [(name, None)]
            msb, lsb = bounds
            step = -1 if msb >= lsb else 1
            return [(name, index) for index in range(msb, lsb + step, step)]
        msb, lsb = select
        if bounds is None:
            raise CheckError(f'{self.path}:{self.line()}: {name} is not a vector')
        low, high = min(bounds), max(bounds)
        if not (low <= msb <= high and low <= lsb <= high):
            raise CheckError(f'{self.path}:{self.line()}: {name}[{msb}:{lsb}] is outside {name}{list(bounds)}')
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]

    def expression(self):
        kind, value, line = self.tokens_list[self.position]
        if value == '{' and kind == 'punct':
            self.position += 1
            bits = self.expression()
            while self.accept(','):
                bits += self.expression()
            self.expect('}')
            return bits
        if kind == 'number':
            self.position += 1
            match = re.fullmatch(r"(\d*)'[sS]?([bB])([01xXzZ_]+)", value)
            if not match:
                raise CheckError(f'{self.path}:{line}: constant {value} is not a binary literal')
            digits = match.group(3).replace('_', '')
            width = int(match.group(1)) if match.group(1) else len(digits)
            digits = digits.rjust(width, '0')[-width:]
            return [('const', digit.lower()) for digit in digits]
        name = self.take_name()
        if self.accept('['):
            msb = self.take_integer()
            lsb = msb
            if self.accept(':'):
                lsb = self.take_integer()
            self.expect(']')
            return self.bits_of(name, (msb, lsb))
        return self.bits_of(name)

    def pin(self, instance, pin):
        bits = self.connections[instance].get(pin, [])
        return bits[0] if len(bits) == 1 else None


def bit_name(bit):
    if bit is None:
        return 'nothing'
    name, index = bit
    return name if index is None else f'{name}[{index}]'


def kind_of(master):
    if re.match(r'(BUF|HB)', master):
        return 'buffer'
    if re.match(r'(INV|CKINV)', master):
        return 'inverter'
    if master.startswith('ICG'):
        return 'gate'
    if master.startswith('SDFH'):
        return 'scan'
    if re.match(r'(DFF|SDFL|DHL|DLL)', master):
        return 'sequential'
    return 'other'


def trace(netlist, bit, through_gates=False):
    # Walks a net back to its source through buffers, inverters and assigns (and clock gates if asked), and returns
    # the source with the number of inversions on the way.
    inversions = 0
    for _ in range(100000):
        if bit is None:
            return ('open', None), inversions
        if bit[0] == 'const':
            return ('const', bit[1]), inversions
        drivers = netlist.drivers.get(bit, [])
        if len(drivers) != 1:
            return ('drivers', f'{bit_name(bit)} has {len(drivers)} drivers'), inversions
        source, detail = drivers[0]
        if source == 'port':
            return ('port', bit_name(bit)), inversions
        if source == 'assign':
            bit = detail
            continue
        kind = kind_of(netlist.masters[source])
        if kind in ('buffer', 'inverter'):
            inversions += kind == 'inverter'
            bit = netlist.pin(source, 'A')
        elif kind == 'gate' and through_gates and detail == 'GCLK':
            bit = netlist.pin(source, 'CLK')
        else:
            return ('cell', (source, detail)), inversions
    return ('loop', bit_name(bit)), inversions


def describe(source):
    kind, detail = source
    if kind == 'cell':
        return f'{detail[0]}/{detail[1]}'
    if kind == 'port':
        return f'port {detail}'
    if kind == 'const':
        return f"constant 1'b{detail}"
    if kind == 'open':
        return 'an unconnected pin'
    return detail


# chain file

def read_chains(path):
    chains = {}
    current = None
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = raw.strip()
        if not line or line.startswith('#'):
            continue
        fields = line.split()
        if current is None:
            if fields[0] != 'chain' or len(fields) != 6 or not fields[1].isdigit() or not fields[5].isdigit():
                raise CheckError(f'{path}:{number}: expected "chain <index> <scan-in> <scan-out> <clock> <length>"')
            index = int(fields[1])
            if index in chains:
                raise CheckError(f'{path}:{number}: chain {index} is defined twice')
            current = {'index': index, 'scan_in': fields[2], 'scan_out': fields[3], 'clock': fields[4],
                       'length': int(fields[5]), 'flops': [], 'line': number}
        elif fields == ['end']:
            chains[current['index']] = current
            current = None
        elif len(fields) == 1:
            current['flops'].append(fields[0].replace('\\', ''))
        else:
            raise CheckError(f'{path}:{number}: expected one flop name or "end", found {line!r}')
    if current is not None:
        raise CheckError(f'{path}: chain {current["index"]} has no "end"')
    return chains


def check_structure(netlist, chains):
    failures = []
    names = {}
    for instance in netlist.masters:
        key = instance.replace('\\', '')
        if key in names:
            failures.append(f'instances {names[key]} and {instance} have the same name')
        names[key] = instance

    if sorted(chains) != list(range(CHAINS)):
        failures.append(f'chain indices are {sorted(chains)}, not 0 to {CHAINS - 1}')

    scan_flops = {name for name, master in netlist.masters.items() if kind_of(master) == 'scan'}
    others = sorted(name for name, master in netlist.masters.items() if kind_of(master) == 'sequential')
    for name in others[:5]:
        failures.append(f'{name} is a {netlist.masters[name]}, not a scan flop')
    if len(others) > 5:
        failures.append(f'{len(others) - 5} more flops are not scan flops')

    seen = {}
    for index, chain in sorted(chains.items()):
        expected_clock = 'pclk' if index == PCLK_CHAIN else 'clk'
        if chain['scan_in'] != f'scan_in[{index}]' or chain['scan_out'] != f'scan_out[{index}]':
            failures.append(f'chain {index} uses {chain["scan_in"]} and {chain["scan_out"]}')
        if chain['clock'] != expected_clock:
            failures.append(f'chain {index} is declared on {chain["clock"]}, not {expected_clock}')
        if chain['length'] != len(chain['flops']):
            failures.append(f'chain {index} declares length {chain["length"]} and lists {len(chain["flops"])} flops')
        if not chain['flops']:
            failures.append(f'chain {index} is empty')
            continue
        resolved = []
        for position, flop in enumerate(chain['flops']):
            instance = names.get(flop)
            if instance is None:
                failures.append(f'chain {index} flop {position} {flop} is not in the netlist')
            elif instance not in scan_flops:
                failures.append(f'chain {index} flop {position} {flop} is a {netlist.masters[instance]}')
                instance = None
            elif instance in seen:
                failures.append(f'{flop} is in chain {seen[instance][0]} at {seen[instance][1]} and in chain '
                                f'{index} at {position}')
            else:
                seen[instance] = (index, position)
            resolved.append(instance)

        # shift path
        for position, instance in enumerate(resolved):
            if instance is None:
                continue
            source, inversions = trace(netlist, netlist.pin(instance, 'SI'))
            if position == 0:
                wanted = ('port', chain['scan_in'])
                wanted_text = f'port {chain["scan_in"]}'
            else:
                previous = resolved[position - 1]
                wanted = ('cell', (previous, 'QN'))
                wanted_text = f'{previous}/QN' if previous else 'the flop before it'
            if source != wanted or inversions % 2:
                failures.append(f'chain {index} flop {position} {instance}: SI comes from {describe(source)} '
                                f'through {inversions} inverters, not from {wanted_text} through buffers or '
                                f'inverter pairs')
        last = resolved[-1]
        if last is not None and 'first_stage' in last:
            failures.append(f'chain {index} ends on {last}, the first stage of a synchronizer')
        port = re.fullmatch(r'(\w+)\[(\d+)\]', chain['scan_out'])
        if port and last is not None:
            source, inversions = trace(netlist, (port.group(1), int(port.group(2))))
            if source != ('cell', (last, 'QN')) or inversions % 2:
                failures.append(f'chain {index}: {chain["scan_out"]} comes from {describe(source)} through '
                                f'{inversions} inverters, not from {last}/QN through buffers or inverter pairs')

        # clocks and scan enables
        clocks = defaultdict(int)
        for instance in resolved:
            if instance is None:
                continue
            source, inversions = trace(netlist, netlist.pin(instance, 'CLK'), through_gates=True)
            if source[0] != 'port' or inversions % 2:
                failures.append(f'chain {index} {instance}: clock comes from {describe(source)} through '
                                f'{inversions} inverters')
            else:
                clocks[source[1]] += 1
                if source[1] != expected_clock:
                    failures.append(f'chain {index} {instance} is clocked from {source[1]}, not {expected_clock}')
            source, inversions = trace(netlist, netlist.pin(instance, 'SE'))
            if source != ('port', 'scan_en') or inversions % 2:
                failures.append(f'chain {index} {instance}: SE comes from {describe(source)}, not port scan_en')
        chain['clocks'] = dict(clocks)

    missing = sorted(scan_flops - set(seen))
    for name in missing[:5]:
        failures.append(f'scan flop {name} is in no chain')
    if len(missing) > 5:
        failures.append(f'{len(missing) - 5} more scan flops are in no chain')

    gates = [name for name, master in netlist.masters.items() if kind_of(master) == 'gate']
    for name in gates:
        source, inversions = trace(netlist, netlist.pin(name, 'SE'))
        if source != ('port', 'scan_en') or inversions % 2:
            failures.append(f'clock gate {name}: SE comes from {describe(source)}, not port scan_en')
    return failures, len(scan_flops), len(gates)


def main():
    parser = argparse.ArgumentParser(description='scan shift simulation through every chain')
    parser.add_argument('netlist')
    parser.add_argument('chains')
    parser.add_argument('--work', default=str(ROOT / 'build' / 'sims' / 'scan_shift'))
    parser.add_argument('--simulator', choices=['verilator', 'icarus'], default='verilator')
    parser.add_argument('--jobs', type=int, default=4, help='compile jobs for Verilator')
    parser.add_argument('--timeout', type=int, default=3600, help='seconds for each tool run')
    arguments = parser.parse_args()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()

    try:
        for path in (arguments.netlist, arguments.chains):
            if not Path(path).is_file():
                raise CheckError(f'{path} is missing')
        models, cell_pins = cell_models(work)
        stub, macro_pins = sram_stub(work)
        cell_pins.update(macro_pins)
        chains = read_chains(arguments.chains)
        netlist = Netlist(arguments.netlist, cell_pins)
        parse_seconds = time.monotonic() - start
        print(f'netlist: {len(netlist.masters)} instances of module {netlist.module_name}, read in '
              f'{parse_seconds:.1f} s')
        for port in ['clk', 'pclk', 'scan_en', 'scan_in', 'scan_out']:
            if port not in netlist.ports:
                raise CheckError(f'the netlist has no port {port}')

        failures, flop_count, gate_count = check_structure(netlist, chains)
        for index, chain in sorted(chains.items()):
            clocks = ', '.join(f'{count} on {port}' for port, count in sorted(chain.get('clocks', {}).items()))
            print(f'chain {index}: {chain["length"]} flops, {clocks or "no clock traced"}')
        print(f'structure: {flop_count} scan flops, {gate_count} clock gates, {len(failures)} faults')
        for failure in failures[:40]:
            print(f'  {failure}')
        if len(failures) > 40:
            print(f'  ... {len(failures) - 40} more')

        lengths = work / 'lengths.hex'
        lengths.write_text(''.join(f'{chains.get(index, {"length": 0})["length"]:x}\n' for index in range(CHAINS)))
        if any(chains.get(index, {'length': 0})['length'] == 0 for index in range(CHAINS)):
            raise CheckError(f'{len(failures)} structure faults, and a chain is missing or empty, so no simulation')
        cycles = max(chain['length'] for chain in chains.values()) + EXTRA_CYCLES

        sources = [ROOT / 'scripts' / 'scan_shift.sv', arguments.netlist, stub]
        plusargs = [f'+lengths={lengths}', f'+cycles={cycles}']
        log = work / 'simulation.log'
        if arguments.simulator == 'verilator':
            models, _ = cell_models(work, behavioral=True)
            image, compile_seconds = compile_verilator(sources + [models], 'scan_shift', work, arguments.jobs,
                                                       arguments.timeout)
            command = [str(image), '+verilator+seed+7', '+verilator+rand+reset+2'] + plusargs
        else:
            image, compile_seconds = compile_icarus(sources + [models], 'scan_shift', work, arguments.timeout)
            command = ['vvp', '-n', str(image)] + plusargs
        status, run_seconds = run(command, log, arguments.timeout)
        results = {}
        done = False
        for line in log.read_text().splitlines():
            match = re.fullmatch(r'chain (\d+) length (\d+) checked (\d+) mismatches (\d+)(?: first (.*))?', line)
            if match:
                results[int(match.group(1))] = (int(match.group(2)), int(match.group(3)), int(match.group(4)),
                                                match.group(5))
            elif line == f'scan shift done after {cycles} cycles':
                done = True
        if status != 0 or not done or sorted(results) != list(range(CHAINS)):
            raise CheckError(f'the simulation did not finish (status {status}, log {log})')
        mismatches = 0
        for index, (length, checked, count, first) in sorted(results.items()):
            print(f'simulation chain {index}: length {length}, {checked} cycles checked, {count} wrong'
                  + (f', first {first}' if count else ''))
            if length != chains[index]['length'] or checked < 64:
                failures.append(f'chain {index}: simulated length {length}, {checked} cycles checked')
            if count:
                mismatches += count
                failures.append(f'chain {index}: {count} of {checked} scan_out cycles wrong')
        total = time.monotonic() - start
        print(f'simulation: {arguments.simulator}, {cycles} shift cycles at {SHIFT_PERIOD_NS} ns, compile '
              f'{compile_seconds:.0f} s, run {run_seconds:.1f} s')
        text = (f'scan shift: {len(chains)} chains, {flop_count} scan flops, {len(failures)} faults, {mismatches} '
                f'wrong scan_out cycles, {cycles} cycles on {arguments.simulator}, {total:.0f} s')
        return verdict(not failures, text)
    except CheckError as error:
        print(error)
        return verdict(False, f'scan shift: {str(error).splitlines()[0]}')
    except Exception as error:
        traceback.print_exc()
        return verdict(False, f'scan shift: the check stopped on {type(error).__name__}: {error}')


if __name__ == '__main__':
    sys.exit(main())
