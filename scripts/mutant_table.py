#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mutant_table.py    Surviving mutants of several draws as one table
# ----------------------------------------------------------------------------
"""Usage: mutant_table.py FOLDER...

Each FOLDER holds draw folders named LEVEL_sSEED, each the --out of a
mutants run of the sign-off command. Prints an RST list table with one row
for each distinct survivor (file and change, line numbers apart) and the
draws that left it, and the survivor count of every draw.
"""

import collections
import csv
import glob
import os
import re
import sys

VARIANTS = {'gbr': 'A', 'gbr_dose_max': 'B', 'gbr_165': 'B*', 'gbr_165_metal': 'C'}


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    rows = collections.OrderedDict()
    counts = collections.OrderedDict()
    for folder in sys.argv[1:]:
        paths = sorted(glob.glob(os.path.join(folder, '*_s*', 'mutants', 'mutants.csv')))
        if not paths:
            sys.exit(f'no draw under {folder}')
        for path in paths:
            draw = path.split(os.sep)[-3]
            level, seed = re.fullmatch(r'(.*)_s(\d+)', draw).groups()
            variant = VARIANTS[level]
            counts[(level, int(seed))] = 0
            for record in csv.DictReader(open(path)):
                if record['verdict'] != 'survived':
                    continue
                counts[(level, int(seed))] += 1
                change = re.sub(r'^\S*/source/', '', record['change'])
                place = re.match(r'rtl/(\S+?):(\d+): (.*)', change)
                if not place:
                    sys.exit(f'{path}: unparsed change {change}')
                name, line, text = place.groups()
                row = rows.setdefault((name, text), {'lines': {}, 'draws': []})
                row['lines'].setdefault(variant, line)
                row['draws'].append(f'{variant} s{seed} #{record["number"]}')

    # Survivor table
    print('.. list-table::')
    print('   :header-rows: 1')
    print()
    print('   * - No.')
    print('     - File and line')
    print('     - Change')
    print('     - Draws (variant, seed, number)')
    for number, ((name, text), row) in enumerate(sorted(rows.items()), 1):
        lines = ', '.join(f'{variant} {line}' for variant, line in sorted(row['lines'].items()))
        print(f'   * - {number}')
        print(f'     - {name} ({lines})')
        print(f'     - {text}')
        print(f'     - {"; ".join(row["draws"])}')
    print()

    # Survivors per draw
    for (level, seed), count in sorted(counts.items()):
        print(f'{level:15s} {seed:3d} {count:3d}')


if __name__ == '__main__':
    main()
