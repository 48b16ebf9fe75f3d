#!/usr/bin/env python3
"""Writes doc/integration.rst from scripts/integration_notes.rst.in and the figures of one build.

    python3 scripts/integration_notes.py --top-run NAME --tile-run NAME [--build build] [--output doc/integration.rst]

The figures come from the sign-off reports (build/signoff/cpe*/report.json), the
hand-off views (build/views), the project's clock check (build/checks_clocks),
flat timing (build/checks), the standalone constraint checks (build/handoff) and
the abstracts (scripts/lef_pins.py). A missing file or an unparsed line stops the
script with an error, so that the notes never carry a stale or empty figure.
"""
import argparse
import json
import os
import re
import string
import subprocess
import sys


def fail(message):
    sys.exit(f'integration_notes: {message}')


def read(path):
    if not os.path.isfile(path):
        fail(f'no {path}')
    with open(path, errors='replace') as handle:
        return handle.read()


def search(pattern, text, where):
    match = re.search(pattern, text, re.M)
    if not match:
        fail(f'no match for {pattern!r} in {where}')
    return match


def report(build, level):
    path = f'{build}/signoff/{level}/report.json'
    data = json.loads(read(path))
    return data, path


def item(data, check, name, path):
    for entry in data['checks'].get(check, {}).get('items', []):
        if entry['name'] == name:
            return entry['text']
    fail(f'no item {check}:{name} in {path}')


def note(data, check, pattern, path):
    for text in data['checks'].get(check, {}).get('notes', []):
        match = re.search(pattern, text)
        if match:
            return match
    fail(f'no note of {check} matching {pattern!r} in {path}')


def clock_tree_paths(lib):
    text = read(lib)
    paths = {}
    for pin in ('clk', 'pclk'):
        body = re.search(r'pin\("' + pin + r'"\)\s*\{(.*?)\n    \}', text, re.S)
        if not body:
            continue
        for kind in ('min', 'max'):
            value = search(kind + r'_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)',
                           body.group(1), lib)
            paths[(pin, kind)] = float(value.group(1))
    if ('clk', 'max') not in paths:
        fail(f'no clock tree path of clk in {lib}')
    return paths


def clocks_check(path):
    text = read(path)
    figures = {}
    match = search(r'^CLOCKS arrival clk registers: (\d+) pins, min ([-0-9.]+), mean ([-0-9.]+), max ([-0-9.]+) ps',
                   text, path)
    figures['regs'], figures['reg_min'], figures['reg_mean'], figures['reg_max'] = match.groups()
    match = search(r'^CLOCKS arrival clk tile pins: 16 pins, min ([-0-9.]+), mean ([-0-9.]+), max ([-0-9.]+) ps, '
                   r'spread ([-0-9.]+) ps', text, path)
    figures['pin_min'], figures['pin_mean'], figures['pin_max'], figures['pin_spread'] = match.groups()
    match = search(r'^CLOCKS arrival clk tile registers \(pin and view\): 16 pins, min ([-0-9.]+), mean ([-0-9.]+), '
                   r'max ([-0-9.]+) ps', text, path)
    figures['tile_min'], figures['tile_mean'], figures['tile_max'] = match.groups()
    match = search(r'^CLOCKS (PASS|FAIL) mean_gap: .*?, ([-+0-9.]+) ps \(at most (\d+) ps', text, path)
    figures['gap_status'], figures['gap'], figures['gap_limit'] = match.groups()
    pins = re.findall(r'^CLOCKS tile pin g_tile\[(\d+)\]\.u_tile/clk: ([-0-9.]+) ps', text, re.M)
    if len(pins) != 16:
        fail(f'{len(pins)} tile clock pins in {path}, not 16')
    latest = max(pins, key=lambda pin: float(pin[1]))
    figures['latest_tile'] = latest[0]
    return figures


def flat_timing(build):
    results = []
    for mode in ('func', 'shift'):
        for corner in ('slow', 'fast'):
            path = f'{build}/checks/flat_{mode}_{corner}.log'
            text = read(path)
            lines = re.findall(r'^FLAT .*$', text, re.M)
            if not lines:
                fail(f'no FLAT line in {path}')
            results.append((mode, corner, lines))
    return results


def handoff(build, view, corner):
    path = f'{build}/handoff/{view}_{corner}_check.log'
    match = search(r'^HANDOFF SDC (PASS|FAIL) .*?worst setup ([-0-9.]+) ps and hold ([-0-9.]+) ps', read(path), path)
    return match.groups()


def ir_item(data, net, path):
    text = item(data, 'ir', f'drop/{net}', path)
    match = search(r'^([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+) \(([-0-9.]+), ([-0-9.]+)\)', text, path)
    return match.groups()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--top-run', required=True)
    parser.add_argument('--tile-run', required=True)
    parser.add_argument('--build', default='build')
    parser.add_argument('--template', default='scripts/integration_notes.rst.in')
    parser.add_argument('--output', default='doc/integration.rst')
    args = parser.parse_args()
    build = args.build
    f = {'top_run': args.top_run, 'tile_run': args.tile_run}

    top, top_path = report(build, 'cpe')
    tile, tile_path = report(build, 'cpe_tile')
    for data, path in ((top, top_path), (tile, tile_path)):
        if data['name'] not in ('cpe', 'cpe_tile'):
            fail(f'{path} is not a report of cpe or cpe_tile')
    f['top_verdict'] = top['verdict']
    f['tile_verdict'] = tile['verdict']
    tf = top['figures']
    lf = tile['figures']

    # Clocks at the port registers
    for clock in ('clk', 'pclk'):
        for corner in ('SS', 'TT', 'FF'):
            f[f'{clock}_{corner}'] = f"{tf[f'clock_arrival_{clock}_func_{corner}_ns'] * 1000:.1f}"
        text = item(top, 'clocks', f'port_skew/func/SS/{clock}', top_path)
        f[f'{clock}_ports'] = search(r'; \d+ of (\d+) port registers', text, top_path).group(1)
    worst = 0.0
    for corner in ('SS', 'TT', 'FF'):
        text = item(top, 'clocks', f'port_skew/func/{corner}/clk', top_path)
        worst = max(worst, float(search(r'^([0-9.]+) ns \(at most ([0-9.]+)\)', text, top_path).group(1)))
        limit = float(search(r'^([0-9.]+) ns \(at most ([0-9.]+)\)', text, top_path).group(2))
    f['port_spread'] = f'{worst * 1000:.1f}'
    f['port_limit'] = f'{limit * 1000:.0f}'
    f['clock_slew'] = f"{tf['clock_slew_ps']:.1f}"

    # Clock tree paths of the timing views
    rows = []
    for level, run in (('cpe_tile', args.tile_run), ('cpe', args.top_run)):
        for corner, name in (('slow', 'SS'), ('typical', 'TT'), ('fast', 'FF')):
            paths = clock_tree_paths(f'{build}/views/{level}_{corner}.lib')
            for clock in ('clk', 'pclk'):
                if (clock, 'max') in paths:
                    rows.append((level, clock, name, paths[(clock, 'min')], paths[(clock, 'max')], run))
    rows.sort(key=lambda row: (row[0] != 'cpe_tile', row[1], ['SS', 'TT', 'FF'].index(row[2])))
    table = ['============ ======== ======= =========== =========== =====',
             'View         Clock    Corner  Min (ps)    Max (ps)    Run',
             '============ ======== ======= =========== =========== =====']
    for level, clock, corner, low, high, run in rows:
        table.append(f'{level:<12} {clock:<8} {corner:<7} {low:<11.1f} {high:<11.1f} {run}')
    table.append(table[0])
    f['view_paths_table'] = '\n'.join(table)
    paths_ss = clock_tree_paths(f'{build}/views/cpe_slow.lib')
    f['view_max_ss'] = f"{paths_ss[('clk', 'max')]:.1f}"
    f['view_min_ss'] = f"{paths_ss[('clk', 'min')]:.1f}"
    f['view_max_above'] = f"{paths_ss[('clk', 'max')] - float(f['clk_SS']):.1f}"
    f['view_min_below'] = f"{float(f['clk_SS']) - paths_ss[('clk', 'min')]:.1f}"

    # The project's clock check
    slow = clocks_check(f'{build}/checks_clocks/top_slow.log')
    fast = clocks_check(f'{build}/checks_clocks/top_fast.log')
    for key, value in slow.items():
        f[f'ss_{key}'] = value
    for key, value in fast.items():
        f[f'ff_{key}'] = value

    # Flat timing
    lines = []
    for mode, corner, found in flat_timing(build):
        for line in found:
            lines.append(f'   {line}')
    f['flat_lines'] = '\n'.join(lines)

    # Standalone constraints
    checks = []
    for view in ('cpe_func', 'cpe_shift', 'cpe_tile_func', 'cpe_tile_shift'):
        for corner in ('slow', 'typical', 'fast'):
            status, setup, hold = handoff(build, view, corner)
            checks.append((view, corner, status, setup, hold))
    f['handoff_pass'] = str(sum(1 for check in checks if check[2] == 'PASS'))
    f['handoff_count'] = str(len(checks))
    f['handoff_func_setup'] = next(c[3] for c in checks if c[0] == 'cpe_func' and c[1] == 'slow')
    f['handoff_func_hold_ff'] = next(c[4] for c in checks if c[0] == 'cpe_func' and c[1] == 'fast')

    # Static drop
    for level, data, path in (('top', top, top_path), ('tile', tile, tile_path)):
        for net in ('VDD', 'VSS'):
            pct, limit, mv, where, x, y = ir_item(data, net, path)
            f[f'{level}_{net}_pct'] = f'{float(pct):.3f}'
            f[f'{level}_{net}_mv'] = f'{float(mv):.2f}'
            f[f'{level}_ir_limit'] = limit
            f[f'{level}_{net}_at'] = f'``{where}`` ({x}, {y}) um'
    for net in ('VDD', 'VSS'):
        f[f'sum_{net}_pct'] = f"{float(f[f'top_{net}_pct']) + float(f[f'tile_{net}_pct']):.2f}"
    points = note(top, 'ir', r'VDD at the (\d+) points of power.sources; VSS at the (\d+) points', top_path)
    f['vdd_points'], f['vss_points'] = points.groups()

    # Power
    for key in ('power_mw', 'macro_power_mw', 'clock_power_mw', 'sequential_power_mw', 'combinational_power_mw',
                'internal_power_mw', 'switching_power_mw', 'leakage_power_mw'):
        f[f'top_{key}'] = f'{tf[key]:.2f}'
    f['tile_power_mw'] = f"{lf['power_mw']:.2f}"
    f['top_energy_nj'] = f"{tf['workload_energy_nj']:,.1f}"
    f['top_workload_ns'] = f"{tf['workload_ns']:,.2f}"
    f['top_workload_cycles'] = f"{round(tf['workload_ns'] / tf['period_clk_ns']):,}"
    f['tile_workload_cycles'] = f"{round(lf['workload_ns'] / lf['period_ns']):,}"
    kinds = tf['internal_power_mw'] + tf['switching_power_mw'] + tf['leakage_power_mw']
    cells = tf['clock_power_mw'] + tf['sequential_power_mw'] + tf['combinational_power_mw']
    f['top_kinds_mw'] = f'{kinds:.2f}'
    f['top_cells_mw'] = f'{cells:.2f}'
    srams = []
    for line in read(f'{build}/signoff/cpe/power/instances.tsv').splitlines()[1:]:
        fields = line.split('\t')
        if len(fields) == 6 and fields[1] == 'fakeram_256x64':
            srams.append(float(fields[5]) * 1000)
    if len(srams) != 4:
        fail(f'{len(srams)} SRAMs in {build}/signoff/cpe/power/instances.tsv, not 4')
    f['sram_max_mw'] = f'{max(srams):.3f}'
    f['sram_min_mw'] = f'{min(srams):.3f}'

    # Sign-off's slack, DRC windows and the top's state
    f['top_setup'] = f"{tf['setup_slack_ns'] * 1000:+.1f}"
    f['top_hold'] = f"{tf['hold_slack_ns'] * 1000:+.3f}"
    f['tile_setup'] = f"{lf['setup_slack_ns'] * 1000:+.1f}"
    f['tile_hold'] = f"{lf['hold_slack_ns'] * 1000:+.1f}"
    windows = note(top, 'drc', r'ran on (\d+) of the die\'s (\d+) windows', top_path)
    f['drc_windows'], f['drc_all_windows'] = windows.groups()
    failed = [name for name, check in top['checks'].items() if check['status'] == 'fail']
    f['top_failed'] = ', '.join(f'``{name}``' for name in failed) if failed else 'none'

    # Pins, from the abstracts
    pins = subprocess.run([sys.executable, 'scripts/lef_pins.py', f'{build}/views/cpe.lef', f'{build}/views/cpe_tile.lef'],
                          capture_output=True, text=True)
    if pins.returncode != 0 or 'Pins of ``cpe``' not in pins.stdout:
        fail(f'scripts/lef_pins.py failed: {pins.stderr.strip()}')
    f['pin_tables'] = pins.stdout.rstrip()

    template = string.Template(read(args.template))
    try:
        text = template.substitute(f)
    except (KeyError, ValueError) as error:
        fail(f'the template asks for {error}, which no figure gives')
    with open(args.output, 'w') as handle:
        handle.write(text)
    print(f'integration_notes: wrote {args.output} from {build} (runs {args.top_run} and {args.tile_run})')


if __name__ == '__main__':
    main()
