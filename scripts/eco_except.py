#!/usr/bin/env python3
"""Writes the swept gates of the ECO's edits into the [frozen] except list
of the ECO's sign-off configuration, between its two marker lines."""

import re
import sys

BEGIN = '# swept gates, written by make eco-except'
END = '# end of swept gates'


def main():
    edits, config = sys.argv[1], sys.argv[2]
    names = sorted(re.findall(r'^eco_remove \{(.+)\}$', open(edits).read(), re.M))
    if not names:
        sys.exit('FAIL %s removes no cell' % edits)
    text = open(config).read()
    if text.count(BEGIN) != 1 or text.count(END) != 1:
        sys.exit('FAIL %s needs one pair of swept-gate markers' % config)
    head, rest = text.split(BEGIN + '\n')
    _, tail = rest.split(END + '\n')
    block = 'except = [\n' + ''.join('  "%s",\n' % n for n in names) + ']\n'
    open(config, 'w').write(head + BEGIN + '\n' + block + END + '\n' + tail)
    print('%d swept gates written to %s' % (len(names), config))


if __name__ == '__main__':
    main()
