#!/usr/bin/env python3
import argparse
import re
import sys
import time
import traceback
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import ROOT, CheckError, cell_models, compile_icarus, run, sram_stub, verdict

ID_PREFIX = 0x464843


def expected_id(package):
    match = re.search(r'localparam\s+int\s+LANES\s*=\s*(\d+)\s*;', Path(package).read_text())
    if not match:
        raise CheckError(f'no LANES value found in {package}')
    return (ID_PREFIX << 8) | int(match.group(1))


def main():
    parser = argparse.ArgumentParser(description='four-state reset simulation of a netlist')
    parser.add_argument('netlist')
    parser.add_argument('--package', default=str(ROOT / 'rtl' / 'fhc_pkg.sv'))
    parser.add_argument('--work', default=str(ROOT / 'build' / 'sims' / 'reset_x'))
    parser.add_argument('--timeout', type=int, default=900, help='seconds for each tool run')
    arguments = parser.parse_args()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()

    try:
        for path in (arguments.netlist, arguments.package):
            if not Path(path).is_file():
                raise CheckError(f'{path} is missing')
        identity = expected_id(arguments.package)
        models, _ = cell_models(work)
        stub, _ = sram_stub(work)
        image, compile_seconds = compile_icarus([ROOT / 'scripts' / 'reset_x.sv', arguments.netlist, models, stub],
                                                'reset_x', work, arguments.timeout)
        log = work / 'simulation.log'
        status, run_seconds = run(['vvp', '-n', str(image)], log, arguments.timeout)
        text = log.read_text()
        print(text, end='')
        counts = re.search(r'^reset_x core (\d+) cycles checked, apb (\d+) cycles checked, unknown (\d+), '
                           r'wrong in reset (\d+)$', text, re.M)
        access = re.search(r'^reset_x tready after (-?\d+) cycles, id (\S+) error (\S) after (-?\d+) cycles$', text,
                           re.M)
        if status != 0 or not counts or not access or not re.search(r'^reset_x done at ', text, re.M):
            raise CheckError(f'the simulation did not finish (status {status}, log {log})')

        core, apb, unknown, wrong = (int(value) for value in counts.groups())
        ready, data, error, cycles = access.groups()
        figures = [f'{core} clk and {apb} pclk cycles checked', f'{unknown} unknown samples',
                   f'{wrong} cycles off the reset value']
        passed = unknown == 0 and wrong == 0
        if int(ready) < 0:
            figures.append('s_axis_tready never rose, so no ID read was made')
            passed = False
        elif int(cycles) < 0:
            figures.append(f's_axis_tready high {ready} clk cycles after the release, and the ID read did not end')
            passed = False
        else:
            figures.append(f's_axis_tready high {ready} clk cycles after the release')
            figures.append(f'ID read {data} with pslverr {error} in {cycles} pclk cycles')
            if error != '0' or not re.fullmatch(r'[0-9a-f]{8}', data) or int(data, 16) != identity:
                figures.append(f'expected {identity:08x}')
                passed = False
        print(f'compile {compile_seconds:.0f} s, run {run_seconds:.0f} s')
        figures.append(f'{time.monotonic() - start:.0f} s')
        return verdict(passed, 'reset x: ' + ', '.join(figures))
    except CheckError as error:
        print(error)
        return verdict(False, f'reset x: {str(error).splitlines()[0]}')
    except Exception as error:
        traceback.print_exc()
        return verdict(False, f'reset x: the check stopped on {type(error).__name__}: {error}')


if __name__ == '__main__':
    sys.exit(main())
