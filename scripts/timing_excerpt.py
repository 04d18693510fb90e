#!/usr/bin/env python3
"""Write a short excerpt of the worst path of a sign-off timing report.

Usage: timing_excerpt.py REPORT RUN MODE CORNER KIND OUT

REPORT is a setup.rpt or hold.rpt that `signoff run` writes under
build/signoff/cde/timing/MODE/CORNER/. The excerpt keeps the worst path of
the report (lowest slack over every path group), with the middle of a long
data path cut, and names the run that made it. A report without a path or
without a readable slack line is an error.
"""
import re
import sys

KEEP_HEAD = 14   # lines of the launch path kept before the cut
KEEP_TAIL = 3    # lines kept before the data arrival line


def paths(text):
    chunks = re.split(r'(?m)^(?=Startpoint: )', text)
    return [c for c in chunks if c.startswith('Startpoint: ')]


def slack_of(path):
    m = re.search(r'(?m)^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$', path)
    if not m:
        raise ValueError('path without a slack line: ' + path.splitlines()[0])
    return float(m.group(1))


def cut(path):
    lines = path.rstrip('\n').splitlines()
    try:
        arrival = next(i for i, l in enumerate(lines) if l.strip().endswith('data arrival time'))
        rule = next(i for i, l in enumerate(lines) if l.startswith('-----'))
    except StopIteration:
        raise ValueError('path without a data arrival line')
    start = rule + 1
    if arrival - start > KEEP_HEAD + KEEP_TAIL + 1:
        lines = (lines[:start + KEEP_HEAD] + ['   ... (lines cut) ...']
                 + lines[arrival - KEEP_TAIL:])
    return '\n'.join(lines) + '\n'


def main(argv):
    if len(argv) != 7:
        sys.exit(__doc__)
    report, run, mode, corner, kind, out = argv[1:]
    with open(report) as f:
        found = paths(f.read())
    if not found:
        sys.exit('timing_excerpt: no path in ' + report)
    worst = min(found, key=slack_of)
    head = (f'Worst {kind} path, mode {mode}, corner {corner}, from sign-off run {run} '
            f'(build/signoff/cde/timing/{mode}/{corner}/{kind}.rpt)\n\n')
    with open(out, 'w') as f:
        f.write(head + cut(worst))
    print(f'timing_excerpt: {mode} {corner} {kind} worst slack {slack_of(worst) * 1000:+.1f} ps -> {out}')


if __name__ == '__main__':
    main(sys.argv)
