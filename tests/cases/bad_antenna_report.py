"""Writes faulty copies of a stricter antenna deck's output for check-antenna-strict-fails.

Usage: bad_antenna_report.py GOOD_DIR OUT_DIR. GOOD_DIR holds antenna.lyrdb, strict.log and the two
instance tables; OUT_DIR gets cut/ (one rule at 250 places, the first place repeated), unread/ (one
place whose values are garbled) and log/ (a deck log that stops before its last rule).
"""
import copy
import os
import shutil
import sys
import xml.etree.ElementTree as ET

good, out = sys.argv[1], sys.argv[2]
files = ['antenna.lyrdb', 'strict.log', 'top_insts.tsv', 'site_insts.tsv']
for fault in ('cut', 'unread', 'log'):
    os.makedirs(os.path.join(out, fault), exist_ok=True)
    for name in files:
        shutil.copy(os.path.join(good, name), os.path.join(out, fault, name))

tree = ET.parse(os.path.join(good, 'antenna.lyrdb'))
items = tree.getroot().find('items')
first = items.find('item')
if first is None:
    sys.exit('bad_antenna_report: the good report has no place to copy')
count = sum(1 for it in items.findall('item') if it.find('category').text == first.find('category').text)
for _ in range(250 - count):
    items.append(copy.deepcopy(first))
tree.write(os.path.join(out, 'cut', 'antenna.lyrdb'))

tree = ET.parse(os.path.join(good, 'antenna.lyrdb'))
first = tree.getroot().find('items').find('item')
for value in first.find('values'):
    if value.text.startswith('[#'):
        value.text = value.text.split(':')[0] + ': not a number'
tree.write(os.path.join(out, 'unread', 'antenna.lyrdb'))

lines = open(os.path.join(good, 'strict.log'), errors='replace').read().splitlines()
stop = next(i for i, line in enumerate(lines) if 'Executing rule Ant.g' in line)
open(os.path.join(out, 'log', 'strict.log'), 'w').write('\n'.join(lines[:stop]) + '\n')
print(f'bad_antenna_report: wrote cut/, unread/ and log/ under {out}')
