#!/usr/bin/env python3
"""Writes doc/integration.rst from scripts/integration_notes.rst.in and the figures of one build.

    python3 scripts/integration_notes.py --top-run NAME --tile-run NAME [--eco-run NAME]
        [--build build] [--output doc/integration.rst]

Without --eco-run the notes are those of release 1.0, the released top. The figures
come from the sign-off reports (build/signoff/cpe*/report.json), the hand-off views
(build/views-1.0), the project's clock check (build/checks_clocks), flat timing and
the scan shift (build/checks), the standalone constraint checks (build/handoff-1.0)
and the abstracts (scripts/lef_pins.py). With --eco-run they are those of release
1.1, whose top is the ECO's layout: its sign-off report (build/signoff/cpe_eco1),
views (build/views), constraint checks (build/handoff) and own checks
(build/checks_eco1). A missing file or an unparsed line stops the script with an
error, so that the notes never carry a stale or empty figure.
"""
import argparse
import json
import os
import re
import string
import subprocess
import sys
from decimal import Decimal, ROUND_HALF_UP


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


def flat_timing(folder):
    results = []
    for mode in ('func', 'shift'):
        for corner in ('slow', 'fast'):
            path = f'{folder}/flat_{mode}_{corner}.log'
            text = read(path)
            lines = re.findall(r'^FLAT .*$', text, re.M)
            if not lines:
                fail(f'no FLAT line in {path}')
            results.append((mode, corner, lines))
    return results


def handoff(folder, view, corner):
    path = f'{folder}/{view}_{corner}_check.log'
    match = search(r'^HANDOFF SDC (PASS|FAIL) .*?worst setup ([-0-9.]+) ps and hold ([-0-9.]+) ps', read(path), path)
    return match.groups()


def scan_chains(path):
    text = read(path)
    if not re.search(r'^SCAN PASS$', text, re.M):
        fail(f'the scan shift bench did not pass in {path}')
    chains = {}
    for chain, length, polarity in re.findall(r'^SCAN\s+chain\s+(\d+)\s+length\s+(\d+)\s+polarity\s+(inverting|non-inverting)\s*$',
                                              text, re.M):
        chains[int(chain)] = (int(length), polarity)
    if sorted(chains) != list(range(18)):
        fail(f'{len(chains)} scan chains in {path}, not 18')
    tiles = {chains[chain] for chain in range(16)}
    if len(tiles) != 1:
        fail(f'the tile chains differ in length or polarity in {path}: {sorted(tiles)}')
    return chains


def ir_item(data, net, path):
    text = item(data, 'ir', f'drop/{net}', path)
    match = search(r'^([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+) \(([-0-9.]+), ([-0-9.]+)\)', text, path)
    return match.groups()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--top-run', required=True)
    parser.add_argument('--tile-run', required=True)
    parser.add_argument('--eco-run', help='the ECO run of release 1.1 on the released top')
    parser.add_argument('--build', default='build')
    parser.add_argument('--template', default='scripts/integration_notes.rst.in')
    parser.add_argument('--output', default='doc/integration.rst')
    args = parser.parse_args()
    build = args.build
    f = {'top_run': args.top_run, 'tile_run': args.tile_run}

    # Release 1.1 is the ECO on the released top, release 1.0 the released top itself
    if args.eco_run:
        top_level = 'cpe_eco1'
        views = f'{build}/views'
        handoff_folder = f'{build}/handoff'
        clocks_folder = f'{build}/checks_eco1/clocks'
        flat_folder = f'{build}/checks_eco1/flat_timing'
        scan_log = f'{build}/checks_eco1/scan_top/scan_shift.log'
        f['top_layout_run'] = args.eco_run
        f['runs'] = f'ECO run {args.eco_run} on the top of run {args.top_run}, and run {args.tile_run} (tile)'
        f['release_note'] = (
            'This is release 1.1. It adds the read-only register ``BYPASSED`` (interface description, section '
            '"Registers"), built as a functional ECO on the released top layout of run '
            f'{args.top_run}. The tile, the pins and the outline are those of release 1.0.\n\n')
        f['layout_source'] = f'the layout of ECO run {args.eco_run} (top) and run {args.tile_run} (tile)'
        f['views_target'] = '``make views``'
        f['top_final_target'] = '``make eco1-final``'
        f['top_abstract_target'] = '``make eco1-abstract-views``'
        f['handoff_target'] = '``make handoff-sdc``'
        suffix = '-eco1'
        release_suffix = ''
    else:
        top_level = 'cpe'
        views = f'{build}/views-1.0'
        handoff_folder = f'{build}/handoff-1.0'
        clocks_folder = f'{build}/checks_clocks'
        flat_folder = f'{build}/checks'
        scan_log = f'{build}/checks/scan_top/scan_shift.log'
        f['top_layout_run'] = args.top_run
        f['runs'] = f'runs {args.top_run} (top) and {args.tile_run} (tile)'
        f['release_note'] = ''
        f['layout_source'] = f'the layouts of run {args.top_run} (top) and run {args.tile_run} (tile)'
        f['views_target'] = '``make views-1.0``'
        f['top_final_target'] = '``make top-final``'
        f['top_abstract_target'] = '``make top-abstract-views``'
        f['handoff_target'] = '``make handoff-sdc HANDOFF_RELEASE=1.0``'
        suffix = ''
        release_suffix = '-1.0'
    f['views_folder'] = f'``{views}/``'
    f['views_path'] = f'``{views}``'
    f['top_spef'] = f'``{build}/{top_level}/6_final.spef``'
    f['handoff_check_target'] = f'``make check-handoff-sdc{release_suffix}``'
    f['lef_check_target'] = f'``make check-lef{release_suffix}``'
    for name in ('clocks-top', 'flat-timing', 'scan-top', 'top-final'):
        f[f"{name.replace('-', '_')}_check"] = f'``make check-{name}{suffix}``'

    top, top_path = report(build, top_level)
    tile, tile_path = report(build, 'cpe_tile')
    for data, path, name in ((top, top_path, top_level), (tile, tile_path, 'cpe_tile')):
        if data['name'] != name:
            fail(f'{path} is a report of {data["name"]}, not {name}')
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
    for design, run in (('cpe_tile', args.tile_run), ('cpe', f['top_layout_run'])):
        for corner, name in (('slow', 'SS'), ('typical', 'TT'), ('fast', 'FF')):
            paths = clock_tree_paths(f'{views}/{design}_{corner}.lib')
            for clock in ('clk', 'pclk'):
                if (clock, 'max') in paths:
                    rows.append((design, clock, name, paths[(clock, 'min')], paths[(clock, 'max')], run))
    rows.sort(key=lambda row: (row[0] != 'cpe_tile', row[1], ['SS', 'TT', 'FF'].index(row[2])))
    table = ['============ ======== ======= =========== =========== =====',
             'View         Clock    Corner  Min (ps)    Max (ps)    Run',
             '============ ======== ======= =========== =========== =====']
    for design, clock, corner, low, high, run in rows:
        table.append(f'{design:<12} {clock:<8} {corner:<7} {low:<11.1f} {high:<11.1f} {run}')
    table.append(table[0])
    f['view_paths_table'] = '\n'.join(table)
    paths_ss = clock_tree_paths(f'{views}/cpe_slow.lib')
    f['view_max_ss'] = f"{paths_ss[('clk', 'max')]:.1f}"
    f['view_min_ss'] = f"{paths_ss[('clk', 'min')]:.1f}"
    f['view_max_above'] = f"{paths_ss[('clk', 'max')] - float(f['clk_SS']):.1f}"
    f['view_min_below'] = f"{float(f['clk_SS']) - paths_ss[('clk', 'min')]:.1f}"

    # The project's clock check
    slow = clocks_check(f'{clocks_folder}/top_slow.log')
    fast = clocks_check(f'{clocks_folder}/top_fast.log')
    for key, value in slow.items():
        f[f'ss_{key}'] = value
    for key, value in fast.items():
        f[f'ff_{key}'] = value

    # Flat timing
    lines = []
    for mode, corner, found in flat_timing(flat_folder):
        for line in found:
            lines.append(f'   {line}')
    f['flat_lines'] = '\n'.join(lines)

    # Standalone constraints
    checks = []
    for view in ('cpe_func', 'cpe_shift', 'cpe_tile_func', 'cpe_tile_shift'):
        for corner in ('slow', 'typical', 'fast'):
            status, setup, hold = handoff(handoff_folder, view, corner)
            checks.append((view, corner, status, setup, hold))
    f['handoff_pass'] = str(sum(1 for check in checks if check[2] == 'PASS'))
    f['handoff_count'] = str(len(checks))
    f['handoff_func_setup'] = next(c[3] for c in checks if c[0] == 'cpe_func' and c[1] == 'slow')
    f['handoff_func_hold_ff'] = next(c[4] for c in checks if c[0] == 'cpe_func' and c[1] == 'fast')

    # Scan chains, as the shift simulation measured them
    chains = scan_chains(scan_log)
    widths = (23, 15)
    for key, chain, label in (('tile_chain', 0, 'through tile i'), ('top_chain', 16, "the top's"),
                              ('apb_chain', 17, "the top's APB side")):
        length, polarity = chains[chain]
        f[f'{key}_flops'] = f'{length:,}, {label}'.ljust(widths[0])
        f[f'{key}_polarity'] = polarity
    longest = max(length for length, _ in chains.values())
    f['longest_chain'] = f'{longest:,}'
    f['longest_chain_us'] = str((Decimal(longest) / 100).quantize(Decimal('0.1'), rounding=ROUND_HALF_UP))
    if chains[16][0] == int(slow['regs']):
        f['chain_count_note'] = (f"the flop counts match the clock check's register counts above "
                                 f"({slow['regs']} ``clk`` registers at the top)")
    else:
        f['chain_count_note'] = (f"chain 16 holds {chains[16][0]:,} flops against the {slow['regs']} ``clk`` "
                                 "registers at the top that the clock check counts")
    inverting = sorted({'0 to 15' if chain < 16 else str(chain) for chain, (_, polarity) in chains.items()
                        if polarity == 'inverting'})
    if inverting:
        f['inverting_note'] = ('Each scan flop of the kit has an inverting output, so a chain with an odd number '
                               f"of flops, like chain {' and '.join(inverting)}, inverts the data.")
    else:
        f['inverting_note'] = ('Each scan flop of the kit has an inverting output, so a chain with an odd number '
                               'of flops would invert the data. Every chain here has an even number.')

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
    for line in read(f'{build}/signoff/{top_level}/power/instances.tsv').splitlines()[1:]:
        fields = line.split('\t')
        if len(fields) == 6 and fields[1] == 'fakeram_256x64':
            srams.append(float(fields[5]) * 1000)
    if len(srams) != 4:
        fail(f'{len(srams)} SRAMs in {build}/signoff/{top_level}/power/instances.tsv, not 4')
    f['sram_max_mw'] = f'{max(srams):.3f}'
    f['sram_min_mw'] = f'{min(srams):.3f}'

    # Sign-off's slack, DRC windows and the top's state
    f['top_setup'] = f"{tf['setup_slack_ns'] * 1000:+.1f}"
    f['top_hold'] = f"{tf['hold_slack_ns'] * 1000:+.3f}"
    f['tile_setup'] = f"{lf['setup_slack_ns'] * 1000:+.1f}"
    f['tile_hold'] = f"{lf['hold_slack_ns'] * 1000:+.1f}"
    windows = note(top, 'drc', r'ran on (\d+) of the die\'s (\d+) windows', top_path)
    f['drc_windows'], f['drc_all_windows'] = windows.groups()
    # A check that could not judge (error) has not passed either
    failed = [name for name, check in top['checks'].items() if check['status'] in ('fail', 'error')]
    unknown = {check['status'] for check in top['checks'].values()} - {'pass', 'fail', 'error', 'n/a'}
    if unknown:
        fail(f'check states {sorted(unknown)} in {top_path} are not known to this script')
    f['top_failed'] = ', '.join(f'``{name}``' for name in failed) if failed else 'none'

    # Pins, from the abstracts
    pins = subprocess.run([sys.executable, 'scripts/lef_pins.py', f'{views}/cpe.lef', f'{views}/cpe_tile.lef'],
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
    print(f'integration_notes: wrote {args.output} from {build} ({f["runs"]})')


if __name__ == '__main__':
    main()
