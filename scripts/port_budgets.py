#!/usr/bin/env python3
# ============================================================================
# port_budgets.py
# Partition port budgets from the top's crossings
# ============================================================================
"""Usage: port_budgets.py DIR [ALLOWANCE_PS]

DIR holds the files that scripts/port_budgets.tcl wrote, named LEVEL_CORNER.tsv
(evf_top, evf_tile and evf_xbar at fast and slow).
"""
import csv
import math
import re
import sys
from collections import defaultdict

PERIOD = 889.0
UNCERTAINTY = {'min': 8.0, 'max': 25.0}

GROUPS = {
    'evf_xbar': {
        'in': [('in_data, in_valid [0-7]', r'in_(data|valid)\[\d+\]', lambda bit, name: bit < 8 if name == 'in_valid' else bit < 512),
               ('in_data, in_valid [8]', r'in_(data|valid)\[\d+\]', lambda bit, name: bit == 8 if name == 'in_valid' else 512 <= bit < 576),
               ('in_data, in_valid [9]', r'in_(data|valid)\[\d+\]', lambda bit, name: bit == 9 if name == 'in_valid' else bit >= 576),
               ('out_ready [0-7]', r'out_ready\[\d\]', lambda bit, name: bit < 8),
               ('out_ready [8]', r'out_ready\[8\]', None),
               ('out_ready [9]', r'out_ready\[9\]', None),
               ('rst_n', r'rst_n', None),
               ('scan_in', r'scan_in\[\d\]', None)],
        'out': [('out_data, out_valid [0-7]', r'out_(data|valid)\[\d+\]', lambda bit, name: bit < 8 if name == 'out_valid' else bit < 512),
                ('out_data, out_valid [8]', r'out_(data|valid)\[\d+\]', lambda bit, name: bit == 8 if name == 'out_valid' else 512 <= bit < 576),
                ('out_data, out_valid [9]', r'out_(data|valid)\[\d+\]', lambda bit, name: bit == 9 if name == 'out_valid' else bit >= 576),
                ('in_ready [0-7]', r'in_ready\[\d\]', lambda bit, name: bit < 8),
                ('in_ready [8]', r'in_ready\[8\]', None),
                ('in_ready [9]', r'in_ready\[9\]', None),
                ('busy', r'busy', None),
                ('scan_out', r'scan_out\[\d\]', None)]},
    'evf_tile': {
        'in': [('evL_in_*, evL_out_ready, evL_idle', r'ev\d_(in_data\[\d+\]|in_valid|out_ready|idle)', None),
               ('xiL_data, xiL_valid', r'xi\d_(data\[\d+\]|valid)', None),
               ('xoL_ready', r'xo\d_ready', None),
               ('sp_ready', r'sp_ready', None),
               ('time_now, time_epoch', r'time_(now\[\d+\]|epoch)', None),
               ('tl_valid', r'tl_valid', None),
               ('tl_addr, tl_data, tl_lane, tl_table', r'tl_(addr\[\d+\]|data\[\d+\]|lane|table)', None),
               ('slice_id', r'slice_id\[\d+\]', None),
               ('rst_n', r'rst_n', None),
               ('scan_in', r'scan_in\[\d\]', None)],
        'out': [('evL_out_*, evL_in_ready', r'ev\d_(out_data\[\d+\]|out_valid|in_ready)', None),
                ('xoL_data, xoL_valid', r'xo\d_(data\[\d+\]|valid)', None),
                ('xiL_ready', r'xi\d_ready', None),
                ('sp_data, sp_valid', r'sp_(data\[\d+\]|valid)', None),
                ('repL_*', r'rep\d_\w+(\[\d+\])?', None),
                ('tl_done', r'tl_done', None),
                ('scan_out', r'scan_out\[\d\]', None)]}}


def group_of(level, direction, port):
    name = re.sub(r'\[\d+\]$', '', port)
    found = re.search(r'\[(\d+)\]$', port)
    bit = int(found.group(1)) if found else 0
    for label, pattern, test in GROUPS[level][direction]:
        if re.fullmatch(pattern, port) and (test is None or test(bit, name)):
            return label
    return None


def reference(folder, level, corner):
    with open(f'{folder}/{level}_{corner}.tsv') as file:
        for line in file:
            fields = line.rstrip('\n').split('\t')
            if fields[0] == 'reference':
                return float(fields[2]), float(fields[3])
    raise SystemExit(f'port_budgets.py: no reference register in {folder}/{level}_{corner}.tsv')


# Each value counts from the partition's reference register, as its SDC does:
# the earliest or latest arrival at an input, and for an output the least or
# most delay outside that the top's capture register needs.
def crossings(folder, corner):
    references = {level: reference(folder, level, corner) for level in GROUPS}
    values = defaultdict(list)
    with open(f'{folder}/evf_top_{corner}.tsv') as file:
        for row in csv.DictReader(file, delimiter='\t'):
            if not row['pin']:
                continue
            instance, port = row['pin'].split('/', 1)
            level = 'evf_xbar' if instance.startswith('u_xbar') else 'evf_tile'
            early, late = references[level]
            side, direction = row['side'], row['direction']
            arrival, required, margin = float(row['arrival']), float(row['required']), float(row['margin'])
            if direction == 'in' and side == 'min':
                value = arrival - (required - UNCERTAINTY['min'] - margin) - early
            elif direction == 'in':
                value = arrival - (required - PERIOD + UNCERTAINTY['max'] + margin) - late
            elif side == 'min':
                outside = arrival - float(row['pin_arrival'])
                value = late + float(row['clock_early']) + outside - (required - UNCERTAINTY['min'])
            else:
                outside = arrival - float(row['pin_arrival'])
                value = early + float(row['clock_late']) + outside - (required - PERIOD + UNCERTAINTY['max'])
            label = group_of(level, direction, port)
            if label is None:
                raise SystemExit(f'port_budgets.py: {row["pin"]} is in no port group')
            values[(level, direction, label, side)].append(value)
    return values


def main():
    if len(sys.argv) not in (2, 3):
        raise SystemExit(__doc__)
    folder = sys.argv[1]
    allowance = float(sys.argv[2]) if len(sys.argv) == 3 else 15.0
    fast, slow = crossings(folder, 'fast'), crossings(folder, 'slow')
    print(f'{"level":9} {"dir":4} {"ports":38} {"least FF":>9} {"least SS":>9} {"minimum":>8} {"most SS":>8} {"maximum":>8}')
    for level in GROUPS:
        for direction in ('in', 'out'):
            for label, _, _ in GROUPS[level][direction]:
                keys = [(fast, 'min'), (slow, 'min'), (slow, 'max')]
                if any((level, direction, label, side) not in found for found, side in keys):
                    raise SystemExit(f'port_budgets.py: no crossing of {level} {direction} {label} at some corner')
                least_fast = min(fast[(level, direction, label, 'min')])
                least_slow = min(slow[(level, direction, label, 'min')])
                most_slow = max(slow[(level, direction, label, 'max')])
                minimum = 5 * math.floor((min(least_fast, least_slow) - allowance) / 5)
                maximum = max(356, 5 * math.ceil((most_slow + allowance) / 5))
                print(f'{level:9} {direction:4} {label:38} {least_fast:9.1f} {least_slow:9.1f} {minimum:8d} {most_slow:8.1f} {maximum:8d}')


if __name__ == '__main__':
    main()
