"""Groups a power table by unit and by kind of cell.

Usage: power_breakdown.py POWER.tsv CLOCK.tsv OUT.csv [--partition-mw MW]

POWER.tsv is the sign-off's power/instances.tsv, or the stage estimate of stage_power.tcl; CLOCK.tsv
is the clock walk of clock_roots.tcl on the same database. A partition instance has no row of its
own cells at the top, so --partition-mw gives each copy its figure (the partition's own run's). The
output lists each group with its power in mW and its share of the total, largest first.
"""
import argparse
import csv
import re
import sys

DELAY = re.compile(r'(_delay_\d+$|_gate_match_\d+$|_root_delay_\d+$|_clock_delay_\d+$)')
REPAIR = re.compile(r'^(.*/)?(rebuffer|split|wire|fanout|load_slew|max_cap|max_length|buffer|place)\d+$')
SPARE = ('sg13g2_fill', 'sg13g2_decap', 'sg13g2_antennanp', 'sg13g2_tiehi', 'sg13g2_tielo')


def unit_of(name):
    """The unit is the instance's first hierarchy level, or the level's own glue."""
    if '/' not in name:
        return 'level'
    return name.split('/')[0]


def group_of(name, cell, kind, gate):
    """Return the group of one instance."""
    if kind == 'macro':
        return 'partitions' if cell == 'stx_site' else 'SRAMs'
    if kind == 'clock_gate':
        return 'clock gates'
    if kind == 'clock_buffer':
        base = name.split('/')[-1]
        if DELAY.search(base):
            return 'clock delay cells (band, SRAM and root matching)'
        if base.startswith('clkload'):
            return 'clock tree dummy loads'
        return 'clock tree buffers'
    if kind == 'register':
        state = 'gated' if gate not in ('none', '-') else 'free-running'
        return 'flip-flops, %s, %s' % (unit_of(name), state)
    if cell.startswith(SPARE):
        return 'fill, tap, tie and diode cells'
    base = name.split('/')[-1]
    if base.startswith('hold'):
        return 'hold buffers'
    if base.startswith(('input', 'output')) and '/' not in name:
        return 'port buffers'
    if base.startswith('spine_repeater'):
        return 'long-wire buffers (spine repeaters)'
    if base.startswith('fanout_tree'):
        return 'fanout trees (reset, scan enable and controls)'
    if REPAIR.match(name):
        return 'repair buffers'
    if name.startswith('u_sequencer/u_data_gen/'):
        return 'logic, data generator (128-bit datapath)'
    if name.startswith('u_matcher/'):
        return 'logic, u_matcher (128-bit compare, queue and tag flags)'
    return 'logic, %s' % unit_of(name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('power')
    parser.add_argument('clock')
    parser.add_argument('out')
    parser.add_argument('--partition-mw', type=float, default=None)
    args = parser.parse_args()

    # Read the clock walk
    kinds = {}
    with open(args.clock) as handle:
        for row in csv.DictReader(handle, delimiter='\t'):
            kinds[row['instance'].replace('\\', '')] = (row['kind'], row['gate'].replace('\\', ''))
    if not kinds:
        sys.exit('power breakdown: the clock table is empty')

    # Sum each group
    groups = {}
    counts = {}
    total = 0.0
    missing = 0
    partitions = 0
    with open(args.power) as handle:
        for row in csv.DictReader(handle, delimiter='\t'):
            name = row['instance']
            if name not in kinds:
                missing += 1
                continue
            kind, gate = kinds[name]
            group = group_of(name, row['cell'], kind, gate)
            watts = float(row['total_w'])
            if row['cell'] == 'stx_site':
                partitions += 1
                if args.partition_mw is None:
                    sys.exit('power breakdown: partition %s needs --partition-mw' % name)
                watts = args.partition_mw * 1e-3
            groups[group] = groups.get(group, 0.0) + watts
            counts[group] = counts.get(group, 0) + 1
            total += watts
    if missing:
        sys.exit('power breakdown: %d instances of the power table are not in the clock table' % missing)
    if total <= 0.0:
        sys.exit('power breakdown: no power in the table')

    # Write the groups, largest first
    with open(args.out, 'w', newline='') as handle:
        writer = csv.writer(handle)
        writer.writerow(['group', 'instances', 'mw', 'share_pct'])
        for group in sorted(groups, key=lambda g: -groups[g]):
            writer.writerow([group, counts[group], '%.3f' % (groups[group] * 1e3),
                             '%.1f' % (100.0 * groups[group] / total)])
        writer.writerow(['total', sum(counts.values()), '%.3f' % (total * 1e3), '100.0'])
    print('power breakdown: %d groups, %.3f mW, %d partitions' % (len(groups), total * 1e3, partitions))


if __name__ == '__main__':
    main()
