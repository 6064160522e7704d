#!/usr/bin/env python3
import argparse
import contextlib
import fnmatch
import glob
import io
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms/asap7')
BUILD = os.path.join(ROOT, 'build/scan_flush')
CHAIN_COUNT = {'beamlet_group': 8, 'drift_compensator': 40}
REFERENCE = re.compile(r'(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[(\d+)(?::(\d+))?\])?')
CONSTANT = re.compile(r"(\d+)'[bB]([01xXzZ_]+)")


class Failure(Exception):
    pass


# NETLIST
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}      # name: (direction, msb, lsb) or (direction, None, None)
        self.widths = {}     # bus name: (msb, lsb)
        self.instances = {}  # name: (cell, {pin: connection text})
        self.assigns = []

    def port_bits(self, port):
        direction, msb, lsb = self.ports[port]
        if msb is None:
            return [port]
        step = -1 if msb >= lsb else 1
        return [f'{port}[{bit}]' for bit in range(msb, lsb + step, step)]

    def expand(self, text):
        text = text.strip()
        if not text:
            return []
        if text.startswith('{'):
            return [bit for part in text[1:-1].split(',') for bit in self.expand(part)]
        constant = CONSTANT.fullmatch(text)
        if constant:
            value = constant.group(2).replace('_', '')
            return [f"1'b{digit}" for digit in value.rjust(int(constant.group(1)), value[0])]
        reference = REFERENCE.fullmatch(text)
        if not reference:
            raise Failure(f'{self.name}: cannot read net expression {text!r}')
        base = reference.group(1).lstrip('\\')
        if reference.group(2) is None:
            if base in self.widths:
                msb, lsb = self.widths[base]
                step = -1 if msb >= lsb else 1
                return [f'{base}[{bit}]' for bit in range(msb, lsb + step, step)]
            return [base]
        msb = int(reference.group(2))
        lsb = int(reference.group(3)) if reference.group(3) is not None else msb
        step = -1 if msb >= lsb else 1
        return [f'{base}[{bit}]' for bit in range(msb, lsb + step, step)]


def read_modules(path):
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    modules = {}
    for name, body in re.findall(r'\bmodule\s+(\S+?)\s*\((.*?)\bendmodule\b', text, flags=re.S):
        module = Module(name)
        for statement in body.split(';')[1:]:
            statement = statement.strip()
            declaration = re.match(r'(input|output|inout|wire|reg)\b\s*(?:\[(\d+):(\d+)\])?\s*(.*)', statement, re.S)
            if declaration:
                kind, msb, lsb, names = declaration.groups()
                for net in names.split(','):
                    net = net.strip().lstrip('\\')
                    if not net:
                        continue
                    if msb is not None:
                        module.widths[net] = (int(msb), int(lsb))
                    if kind in ('input', 'output', 'inout'):
                        module.ports[net] = (kind, None if msb is None else int(msb), None if lsb is None else int(lsb))
                continue
            assign = re.match(r'assign\s+(.*?)\s*=\s*(.*)', statement, re.S)
            if assign:
                module.assigns.append((assign.group(1), assign.group(2)))
                continue
            instance = re.match(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$', statement, re.S)
            if instance:
                cell, inst, pins = instance.groups()
                connections = dict(re.findall(r'\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)', pins))
                module.instances[inst.lstrip('\\')] = (cell, connections)
        modules[name] = module
    return modules


def drivers(module, definitions):
    driver = {}

    def drive(net, source):
        if net in driver:
            raise Failure(f'{module.name}: net {net} has two drivers, {driver[net]} and {source}')
        driver[net] = source

    for port, (direction, _, _) in module.ports.items():
        if direction == 'input':
            for bit in module.port_bits(port):
                drive(bit, ('port', bit))
    for lhs, rhs in module.assigns:
        for left, right in zip(module.expand(lhs), module.expand(rhs)):
            drive(left, ('assign', right))
    bit_connections = {}
    for inst, (cell, connections) in module.instances.items():
        definition = definitions.get(cell)
        pins = {}
        for pin, text in connections.items():
            nets = module.expand(text)
            if definition is None or pin not in definition.ports:
                pins[pin] = nets[0] if nets else None
                continue
            bits = definition.port_bits(pin)
            if nets and len(nets) != len(bits):
                raise Failure(f'{module.name}: {inst}.{pin} has {len(nets)} bits, {cell} has {len(bits)}')
            for bit, net in zip(bits, nets):
                pins[bit] = net
                if definition.ports[pin][0] == 'output':
                    drive(net, (inst, bit))
        bit_connections[inst] = pins
    return driver, bit_connections


# STRUCTURAL TRACE
# A chain is followed from its scan_out port back through buffers, inverters and scan flops (QN to SI) to the port
# that feeds it. A partition instance in the top's netlist is crossed through the partition's own traced chain.
def clock_source(module, driver, pins, net):
    inverted = ''
    start = net
    while True:
        source = driver.get(net)
        if source is None:
            raise Failure(f'{module.name}: clock net {start} comes from no port')
        if source[0] == 'port':
            return inverted + net
        if source[0] == 'assign':
            net = source[1]
            continue
        inst, pin = source
        cell = module.instances[inst][0]
        if cell.startswith('ICG') and pin == 'GCLK':
            net = pins[inst].get('CLK')
        elif re.match(r'(BUF|HB)', cell) and pin == 'Y':
            net = pins[inst].get('A')
        elif cell.startswith('INV') and pin == 'Y':
            inverted = '' if inverted else '!'
            net = pins[inst].get('A')
        else:
            raise Failure(f'{module.name}: clock net {start} is driven by {cell} {inst} pin {pin}')


def trace(module, driver, pins, port_out, partitions):
    net = port_out
    flops, segments, clocks, seen = [], [], [], set()
    length = parity = 0
    while True:
        if net is None:
            raise Failure(f'{port_out}: the chain ends on an unconnected pin after {length} flops')
        if net.startswith("1'b"):
            raise Failure(f'{port_out}: the chain is tied to a constant after {length} flops')
        if net in seen:
            raise Failure(f'{port_out}: the chain runs in a loop at net {net}')
        seen.add(net)
        source = driver.get(net)
        if source is None:
            raise Failure(f'{port_out}: net {net} has no driver, {length} flops from the port')
        if source[0] == 'port':
            return {'start': net, 'length': length, 'parity': parity, 'flops': flops, 'segments': segments,
                    'clocks': clocks}
        if source[0] == 'assign':
            net = source[1]
            continue
        inst, pin = source
        cell = module.instances[inst][0]
        if cell.startswith('SDF') and pin == 'QN':
            length += 1
            parity ^= 1
            flops.append(inst)
            clocks.append((inst, clock_source(module, driver, pins, pins[inst].get('CLK'))))
            net = pins[inst].get('SI')
        elif re.match(r'(BUF|HB)', cell) and pin == 'Y':
            net = pins[inst].get('A')
        elif cell.startswith('INV') and pin == 'Y':
            parity ^= 1
            net = pins[inst].get('A')
        elif cell in partitions and re.fullmatch(r'scan_out\[\d+\]', pin):
            index = int(pin[9:-1])
            chain = partitions[cell][index]
            length += chain['length']
            parity ^= chain['parity']
            flops.extend(f'{inst}/{flop}' for flop in chain['flops'])
            for flop, port in chain['clocks']:
                clock = clock_source(module, driver, pins, pins[inst].get(port.lstrip('!')))
                if port.startswith('!'):
                    clock = clock[1:] if clock.startswith('!') else '!' + clock
                clocks.append((f'{inst}/{flop}', clock))
            segments.append((inst, index))
            net = pins[inst].get(f'scan_in[{index}]')
        else:
            raise Failure(f'{port_out}: net {net} is driven by {cell} {inst} pin {pin}, which is not on a scan path')


def trace_level(module, definitions, partitions, sync_patterns):
    driver, pins = drivers(module, definitions)
    out_bits = module.port_bits('scan_out') if 'scan_out' in module.ports else []
    in_bits = module.port_bits('scan_in') if 'scan_in' in module.ports else []
    chains, errors = [], []
    for index, port_out in enumerate(sorted(out_bits, key=lambda bit: int(bit[9:-1]))):
        try:
            chain = trace(module, driver, pins, port_out, partitions)
        except Failure as failure:
            errors.append(str(failure))
            chains.append(None)
            continue
        if chain['start'] != f'scan_in[{index}]':
            errors.append(f'{port_out}: the chain starts at {chain["start"]}, not at scan_in[{index}]')
        # One clock per chain
        # Chains carry no lockup latches, so a shift path from a flop on one clock to a flop on another would hold
        # only as far as the two clock trees agree.
        for (capture, capture_clock), (launch, launch_clock) in zip(chain['clocks'], chain['clocks'][1:]):
            if capture_clock != launch_clock:
                errors.append(f'{port_out}: the chain crosses from {launch_clock} at {launch} to {capture_clock} '
                              f'at {capture}')
                break
        if chain['flops']:
            last = chain['flops'][0]
            if any(fnmatch.fnmatchcase(last, pattern) for pattern in sync_patterns):
                errors.append(f'{port_out}: the chain ends on synchronizer first stage {last}')
        else:
            errors.append(f'{port_out}: the chain holds no flop')
        chains.append(chain)
    if len(out_bits) != len(in_bits) or len(out_bits) != CHAIN_COUNT[module.name]:
        errors.append(f'{module.name}: {len(in_bits)} scan inputs and {len(out_bits)} scan outputs, '
                      f'expected {CHAIN_COUNT[module.name]} chains')

    # Every flop on some chain
    chained = {flop for chain in chains if chain for flop in chain['flops']}
    sequential = [inst for inst, (cell, _) in module.instances.items() if re.match(r'(SDF|DFF)', cell)]
    loose = [inst for inst in sequential if inst not in chained]
    if loose:
        errors.append(f'{module.name}: {len(loose)} flops are on no chain, for example {loose[0]}')
    return chains, errors, len(sequential)


# CELL MODELS
# The cells come from the kit's typical Liberty files through Yosys, which leaves out the clock gate, so the bench's
# own clock gate model is added. Physical-only cells (taps, fillers, decaps) get empty modules.
def cell_library():
    models = os.path.join(BUILD, 'cells.v')
    if os.path.exists(models):
        return models
    libraries = []
    for group in ('AO', 'INVBUF', 'OA', 'SEQ', 'SIMPLE'):
        for flavour in ('L', 'R', 'SL'):
            found = glob.glob(f'{KIT}/lib/NLDM/asap7sc7p5t_{group}_{flavour}VT_TT_nldm_*.lib*')
            if len(found) != 1:
                raise Failure(f'expected one {group} {flavour}VT typical library in {KIT}/lib/NLDM, found {len(found)}')
            libraries.append(found[0])
    script = ' '.join(f'read_liberty -ignore_miss_func {library};' for library in libraries)
    os.makedirs(BUILD, exist_ok=True)
    subprocess.run(['yosys', '-q', '-l', os.path.join(BUILD, 'cells.log'), '-p',
                    f'{script} write_verilog -noattr {models}.part'], check=True, stdout=subprocess.DEVNULL)
    os.rename(models + '.part', models)
    return models


def bench_models():
    return [cell_library()] + [os.path.join(ROOT, 'tb', name) for name in
                               ('models/icg_model.v', 'models/fakeram_256x64_model.v', 'scan_fakeram7_256x256.v')]


def physical_cells(work, netlists, definitions):
    physical = os.path.join(work, 'physical_cells.v')
    with open(physical, 'w') as out:
        for path in netlists:
            for module in read_modules(path).values():
                for cell, connections in module.instances.values():
                    if cell in definitions:
                        continue
                    if any(text.strip() for text in connections.values()):
                        raise Failure(f'no simulation model for {cell}')
                    definitions[cell] = Module(cell)
                    out.write(f'module {cell};\nendmodule\n')
    return physical


# SIMULATION
# Verilator is two-state, so each model runs from three power-up states (all 0, all 1, random). A scan output that
# still depends on the power-up state, which a four-state simulator would show as unknown, is then likely to
# mismatch in at least one of them. Icarus counts unknown bits directly, but took 6 minutes for the partition and 36
# for the top.
POWER_UP = (('zeros', 0), ('ones', 1), ('random', 2))


def simulate(level, work, netlists, chains, definitions, simulator):
    sources = bench_models() + [physical_cells(work, netlists, dict(definitions))]
    sources += netlists + [os.path.join(ROOT, 'tb/scan_flush_tb.sv')]
    chain_file = os.path.join(work, 'chains.hex')
    with open(chain_file, 'w') as out:
        for chain in chains:
            out.write(f'{chain["length"] * 2 + chain["parity"]:08x}\n')
    cycles = 2 * max(chain['length'] for chain in chains) + 256
    objects = os.path.join(work, 'obj')

    if simulator == 'icarus':
        build = [['iverilog', '-g2012', '-o', os.path.join(work, 'scan_flush_tb.vvp'), '-s', 'scan_flush_tb',
                  f'-Pscan_flush_tb.CHAINS={len(chains)}', f'-Pscan_flush_tb.CYCLES={cycles}']
                 + (['-DSCAN_TOP'] if level == 'drift_compensator' else []) + sources]
        runs = [('fourstate', ['vvp', '-n', os.path.join(work, 'scan_flush_tb.vvp'), f'+chains={chain_file}'])]
    else:
        verilate = ['verilator', '--cc', '--exe', '--main', '--timing', '--threads', '1', '-j', '1',
                    '--x-initial', 'unique', '--timescale', '1ns/1ps', '-Wno-fatal', '-Wno-lint', '-Wno-style',
                    '-Wno-MULTIDRIVEN', '--top-module', 'scan_flush_tb', f'-GCHAINS={len(chains)}',
                    f'-GCYCLES={cycles}', '-Mdir', objects, '-o', 'scan_flush_tb']
        # Flattened four times, the partition took Verilator 13 minutes to convert. As a hierarchical block it is
        # converted once. Verilator's hierarchical makefile converts a block twice at once when given -j above 1,
        # so it converts with -j 1 and make compiles with four jobs.
        if level == 'drift_compensator':
            control = os.path.join(work, 'scan_flush.vlt')
            with open(control, 'w') as out:
                out.write('`verilator_config\nhier_block -module "beamlet_group"\n')
            verilate += ['--hierarchical', '+define+SCAN_TOP', control]
        build = [verilate + sources,
                 ['make', '-C', objects, '-f', 'Vscan_flush_tb.mk', '-j', '4', 'OPT_FAST=-O0', 'OPT_SLOW=-O0']]
        runs = [(name, [os.path.join(objects, 'scan_flush_tb'), f'+chains={chain_file}',
                        f'+verilator+rand+reset+{value}', '+verilator+seed+7']) for name, value in POWER_UP]
    with open(os.path.join(work, 'build.log'), 'w') as log:
        for command in build:
            if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
                raise Failure(f'the simulation did not build, see {work}/build.log')

    results = {index: {} for index in range(len(chains))}
    for name, command in runs:
        run_log = os.path.join(work, f'run_{name}.log')
        with open(run_log, 'w') as out:
            subprocess.run(command, stdout=out, stderr=subprocess.STDOUT)
        lines = open(run_log).read().splitlines()
        reported = 0
        for line in lines:
            fields = line.split()
            if fields[:2] == ['SCAN', 'chain']:
                reported += 1
                for key, value in zip(fields[3::2], fields[4::2]):
                    if key not in ('length', 'parity'):
                        results[int(fields[2])][key] = results[int(fields[2])].get(key, 0) + int(value)
        if reported != len(chains) or not {'SCAN PASS', 'SCAN FAIL'} & set(lines):
            raise Failure(f'the simulation did not finish, see {run_log}')
    return results, cycles, [name for name, _ in runs]


# CHECK
def write_netlist(path, work, name):
    if not path.endswith('.odb'):
        return path
    netlist = os.path.join(work, f'{name}.v')
    script = os.path.join(work, f'{name}_netlist.tcl')
    with open(script, 'w') as out:
        out.write(f'read_db {path}\nwrite_verilog {netlist}\n')
    with open(os.path.join(work, f'{name}_netlist.log'), 'w') as log:
        if subprocess.run(['openroad', '-no_splash', '-exit', script], stdout=log, stderr=subprocess.STDOUT).returncode:
            raise Failure(f'openroad could not write a netlist from {path}')
    return netlist


def sync_patterns():
    config = open(os.path.join(ROOT, 'flow/drift_compensator/config.mk')).read()
    found = re.search(r'^export SCAN_SYNC_FIRST\s*=\s*(.*)$', config, re.M)
    if not found:
        raise Failure('SCAN_SYNC_FIRST is not set in flow/drift_compensator/config.mk')
    return found.group(1).split()


def definitions_of_bench():
    definitions = {}
    for path in bench_models():
        definitions.update(read_modules(path))
    return definitions


def check(level, netlist, partition, work, simulator):
    started = time.time()
    os.makedirs(work, exist_ok=True)
    for path in (netlist, partition):
        if path and not os.path.exists(path):
            raise Failure(f'{path} does not exist')
    netlist = write_netlist(netlist, work, level)
    partition = write_netlist(partition, work, 'beamlet_group') if partition else None
    patterns = sync_patterns()
    definitions = definitions_of_bench()

    # Structure
    errors, partitions = [], {}
    if level == 'drift_compensator':
        modules = read_modules(partition)
        if 'beamlet_group' not in modules:
            raise Failure(f'{partition} holds no module beamlet_group')
        definitions['beamlet_group'] = modules['beamlet_group']
        partition_chains, partition_errors, _ = trace_level(modules['beamlet_group'], definitions, {}, patterns)
        errors += [f'beamlet_group: {error}' for error in partition_errors]
        partitions['beamlet_group'] = partition_chains
    modules = read_modules(netlist)
    if level not in modules:
        raise Failure(f'{netlist} holds no module {level}')
    if not errors:
        chains, level_errors, flop_count = trace_level(modules[level], definitions, partitions, patterns)
        errors += level_errors
        print(f'{level}: {flop_count} flops of its own, {len(chains)} chains traced in {netlist}')
    if level == 'drift_compensator' and not errors:
        for index, chain in enumerate(chains):
            expected = [] if index < 8 else [(f'u_group{(index - 8) // 8}', (index - 8) % 8)]
            if chain and chain['segments'] != expected:
                errors.append(f'scan_out[{index}]: the chain passes {chain["segments"]}, expected {expected}')
    if errors:
        for error in errors:
            print(f'SCAN FLUSH FAIL {error}')
        return False

    # Simulation
    results, cycles, runs = simulate(level, work, [partition, netlist] if partition else [netlist], chains,
                                     definitions, simulator)
    print(f'{cycles} shift cycles with scan_enable high, runs: {", ".join(runs)}')
    print(f'{"chain":>5} {"clock":>8} {"length":>6} {"parity":>6} {"compared":>8} {"mismatches":>10} {"unknown":>7}'
          f'  last flop')
    failed = False
    for index, chain in enumerate(chains):
        result = results[index]
        print(f'{index:>5} {chain["clocks"][0][1]:>8} {chain["length"]:>6} {chain["parity"]:>6} '
              f'{result["compared"]:>8} {result["mismatches"]:>10} {result["unknown"]:>7}  {chain["flops"][0]}')
        if result['mismatches'] or result['unknown'] or result['compared'] <= chain['length'] * len(runs):
            failed = True
    if simulator == 'icarus':
        print(f'unknown while the chains fill: {sum(result["unknown_while_filling"] for result in results.values())} '
              f'bits in {sum(chain["length"] for chain in chains)} cycles of all chains')
    print(f'time {time.time() - started:.0f} s')
    if failed:
        print(f'SCAN FLUSH FAIL {level}: mismatches or unknown bits in simulation, see {work}/run_*.log')
        return False
    print(f'SCAN FLUSH PASS {level}')
    return True


# SELF-TEST
# Copies of the partition netlist, and of the top's when one is given, each broken in one way, must each fail for that
# reason.
def instance_span(text, inst):
    name = re.escape(inst if re.fullmatch(r'[A-Za-z_][\w$]*', inst) else '\\' + inst)
    found = re.search(rf'^\s*\S+\s+{name}\s+\(', text, re.M)
    if not found:
        raise Failure(f'self-test: instance {inst} not found')
    return found.start(), text.index(';', found.start())


def pin_text(text, inst, pin):
    start, end = instance_span(text, inst)
    return re.search(rf'\.{pin}\(([^()]*)\)', text[start:end]).group(1)


def reconnect(text, inst, pin, net):
    start, end = instance_span(text, inst)
    statement = re.sub(rf'\.{pin}\(([^()]*)\)', lambda _: f'.{pin}({net})', text[start:end])
    return text[:start] + statement + text[end:]


def rename(text, inst, new_name):
    start, end = instance_span(text, inst)
    statement = text[start:end].replace(inst if re.fullmatch(r'[A-Za-z_][\w$]*', inst) else '\\' + inst,
                                        f'\\{new_name} ', 1)
    return text[:start] + statement + text[end:]


def run_mutants(level, text, mutants, work, partition, simulator):
    detected = 0
    for name, reason, mutate in mutants:
        case = os.path.join(work, name)
        os.makedirs(case, exist_ok=True)
        broken = os.path.join(case, f'{level}.v')
        changed = mutate(text)
        if changed == text:
            raise Failure(f'self-test: mutant {name} changed nothing')
        open(broken, 'w').write(changed)
        output = io.StringIO()
        with contextlib.redirect_stdout(output):
            try:
                passed = check(level, broken, partition, case, simulator)
            except Failure as failure:
                print(f'SCAN FLUSH FAIL {failure}')
                passed = False
        open(os.path.join(case, 'check.log'), 'w').write(output.getvalue())
        failures = [line for line in output.getvalue().splitlines() if line.startswith('SCAN FLUSH FAIL')]
        if not passed and any(reason in line for line in failures):
            detected += 1
            print(f'selftest {name}: fails as it should: {failures[0][16:]}')
        else:
            print(f'selftest {name}: NOT DETECTED (expected "{reason}"), see {case}/check.log')
    return detected


def partition_mutants(module, chains, definitions):
    driver, pins = drivers(module, definitions)
    flops = [chain['flops'] for chain in chains]

    # A clock gate of chain 5, found through the clock tree's buffers
    gate = None
    for flop in flops[5]:
        source = driver.get(pins[flop]['CLK'])
        while source and source[0] in module.instances and re.match(r'(BUF|HB)', module.instances[source[0]][0]):
            source = driver.get(pins[source[0]]['A'])
        if source and source[0] in module.instances and module.instances[source[0]][0].startswith('ICG'):
            gate = source[0]
            break
    if gate is None:
        raise Failure('self-test: no clock gate clocks a flop of chain 5')

    first, second = flops[0][100], flops[1][100]
    return [
        ('swap', 'not at scan_in', lambda t: reconnect(reconnect(t, first, 'SI', pin_text(t, second, 'SI')),
                                                       second, 'SI', pin_text(t, first, 'SI'))),
        ('tie', 'tied to a constant', lambda t: reconnect(t, flops[2][200], 'SI', "1'b0")),
        ('synchronizer', 'synchronizer first stage', lambda t: rename(t, flops[3][0], 'u_selftest/u_sync/stage1')),
        ('count', 'expected 8 chains',
         lambda t: t.replace('input [7:0] scan_in;', 'input [6:0] scan_in;').replace(
             'output [7:0] scan_out;', 'output [6:0] scan_out;')),
        ('enable', 'mismatches', lambda t: reconnect(t, flops[4][300], 'SE', "1'b0")),
        ('clock_gate', 'mismatches', lambda t: reconnect(reconnect(t, gate, 'SE', "1'b0"), gate, 'ENA', "1'b0")),
    ]


def splice(text, flop, successor, before):
    # Moves flop out of its own chain, where successor follows it, to just ahead of the flop before.
    removed = reconnect(text, successor, 'SI', pin_text(text, flop, 'SI'))
    inserted = reconnect(removed, flop, 'SI', pin_text(text, before, 'SI'))
    return reconnect(inserted, before, 'SI', pin_text(text, flop, 'QN'))


def top_mutants(chains):
    # The top's own chains each hold the flops of one clock. A clk flop spliced into the reg_clk chain stands for a
    # crossing without a lockup latch, which simulation with both clocks in phase cannot see.
    register = [chain['flops'] for chain in chains[:8] if {clock for _, clock in chain['clocks']} == {'reg_clk'}]
    core = [chain['flops'] for chain in chains[:8] if {clock for _, clock in chain['clocks']} == {'clk'}]
    if not register or not core:
        raise Failure('self-test: the top has no chain of reg_clk flops alone and one of clk flops alone')
    register, core = register[0], core[0]
    middle = len(register) // 2
    return [
        ('top_crossing', 'crosses from', lambda t: splice(t, core[100], core[99], register[middle])),
        ('top_cut', 'tied to a constant', lambda t: reconnect(t, register[middle], 'SI', "1'b0")),
        ('top_enable', 'mismatches', lambda t: reconnect(t, register[middle], 'SE', "1'b0")),
    ]


def selftest(netlist, top, simulator):
    work = os.path.join(BUILD, 'selftest')
    os.makedirs(work, exist_ok=True)
    netlist = write_netlist(netlist, work, 'beamlet_group')
    definitions = definitions_of_bench()
    module = read_modules(netlist)['beamlet_group']
    chains, errors, _ = trace_level(module, definitions, {}, sync_patterns())
    if errors:
        raise Failure(f'self-test: the unbroken partition netlist fails already: {errors[0]}')
    mutants = partition_mutants(module, chains, definitions)
    detected = run_mutants('beamlet_group', open(netlist).read(), mutants, work, None, simulator)
    count = len(mutants)

    # Top cases, on the partition netlist as given
    if top:
        top = write_netlist(top, work, 'drift_compensator')
        definitions['beamlet_group'] = module
        top_module = read_modules(top)['drift_compensator']
        top_chains, errors, _ = trace_level(top_module, definitions, {'beamlet_group': chains}, sync_patterns())
        if errors:
            raise Failure(f'self-test: the unbroken top netlist fails already: {errors[0]}')
        mutants = top_mutants(top_chains)
        detected += run_mutants('drift_compensator', open(top).read(), mutants, work, netlist, simulator)
        count += len(mutants)

    if detected != count:
        print(f'SCAN FLUSH FAIL self-test: {count - detected} of {count} broken netlists passed')
        return False
    print(f'SCAN FLUSH PASS self-test: all {count} broken netlists fail')
    return True


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('level', choices=sorted(CHAIN_COUNT) + ['selftest'])
    parser.add_argument('netlist', help='gate netlist or OpenROAD database of the level (of the partition for selftest)')
    parser.add_argument('--partition', help='gate netlist or database of beamlet_group, for the top')
    parser.add_argument('--top', help='gate netlist or database of drift_compensator, for top cases of the self-test')
    parser.add_argument('--simulator', choices=('verilator', 'icarus'), default='verilator')
    parser.add_argument('--work', help='build folder (default build/scan_flush/LEVEL)')
    args = parser.parse_args()
    if args.level == 'drift_compensator' and not args.partition:
        parser.error('the top needs --partition')
    netlist = os.path.abspath(args.netlist)
    try:
        if args.level == 'selftest':
            passed = selftest(netlist, args.top and os.path.abspath(args.top), args.simulator)
        else:
            work = args.work or os.path.join(BUILD, args.level + ('_icarus' if args.simulator == 'icarus' else ''))
            passed = check(args.level, netlist, args.partition and os.path.abspath(args.partition),
                           os.path.abspath(work), args.simulator)
    except (Failure, OSError, subprocess.CalledProcessError) as failure:
        print(f'SCAN FLUSH FAIL {failure}')
        passed = False
    sys.exit(0 if passed else 1)


if __name__ == '__main__':
    main()
