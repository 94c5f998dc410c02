#!/usr/bin/env python3
"""Lists the compare points that an equivalence report finds to differ, one INSTANCE:PIN a line.

    changed_points.py REPORT.json OUT.txt

Fails unless the report ends with every point decided: a point left open is never taken as equal.
"""
import json
import sys


def main():
    report = json.load(open(sys.argv[1]))
    reasons = [r for r in report.get('reasons', []) if r.get('code') == 'points-left']
    if len(reasons) != 1:
        print(f'changed points: the report gives {len(reasons)} lists of points, expected one ({report.get("why")})')
        return 1
    differ, other = [], []
    for item in reasons[0].get('objects', []):
        kind, _, point = item.partition(' ')
        (differ if kind == 'differs' else other).append(item)
    if other or not differ or len(differ) != reasons[0].get('objects_count'):
        print(f'changed points: {len(other)} points are not decided or not listed whole, such as {(other or [""])[0]}')
        return 1
    with open(sys.argv[2], 'w') as out:
        for item in differ:
            out.write(item.partition(' ')[2] + '\n')
    print(f'changed points: {len(differ)} compare points differ')
    return 0


if __name__ == '__main__':
    sys.exit(main())
