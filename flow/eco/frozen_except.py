#!/usr/bin/env python3
# Exceptions to the frozen check from the ECO stage's list
import argparse
import sys

GROUPS = [
    ('removed', 'cells of the frozen layout that the ECO removed: gates and diodes left without a load'),
    ('flop', 'the new flops, new sinks of the clock tree'),
    ('clock', 'the new leaf buffer of the clock tree that clocks them'),
]
# Fill cells taken out where a new cell stands are read but not listed, since the frozen
# check's placement item does not count fill, and a listed name that matches no change fails
SKIPPED = ('fill',)

parser = argparse.ArgumentParser(description='write the [frozen] exceptions of an ECO')
parser.add_argument('report', help='the ECO stage\'s list of names')
parser.add_argument('--out', required=True)
args = parser.parse_args()

names = {kind: [] for kind, _ in GROUPS}
names.update({kind: [] for kind in SKIPPED})
for number, line in enumerate(open(args.report), 1):
    words = line.split()
    if len(words) != 2 or words[0] not in names:
        sys.exit('frozen_except: %s:%d: cannot read %r' % (args.report, number, line))
    names[words[0]].append(words[1])
if not names['flop'] or not names['clock']:
    sys.exit('frozen_except: the list names no new flop or clock buffer')

with open(args.out, 'w') as out:
    out.write('# Exceptions to the frozen check of the lane-enable ECO. Written by flow/eco/frozen_except.py\n')
    out.write('# from the list that the ECO stage leaves in its reports; make eco-except writes it again.\n')
    out.write('[frozen]\nexcept = [\n')
    for kind, reason in GROUPS:
        out.write('  # %s (%d)\n' % (reason, len(names[kind])))
        for name in names[kind]:
            out.write('  "%s",\n' % name.replace('\\', '\\\\'))
    out.write(']\n')
print('frozen_except: %s' % ', '.join('%d %s' % (len(names[kind]), kind) for kind in names))
