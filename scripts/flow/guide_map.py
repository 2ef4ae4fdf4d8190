#!/usr/bin/env python3
"""Global-route demand by layer and position, from a route.guide file.

Usage: guide_map.py GUIDE DIE_W_UM DIE_H_UM [--bins N] [--cuts Y1,Y2,...]

For each horizontal cut (a y in um) it counts, per vertical layer (M3, M5), the guide segments that
cross it, in N bins across the width; for each vertical cut (an x) the same for the horizontal
layers (M2, M4, M6). Guides are in database units of 1/1000 um. It prints the counts and, for the
cuts asked for, the split by x (or y). A guide file that cannot be parsed stops the script with an error.
"""
import sys, argparse, collections

p = argparse.ArgumentParser()
p.add_argument('guide'); p.add_argument('width', type=float); p.add_argument('height', type=float)
p.add_argument('--bins', type=int, default=12)
p.add_argument('--ycuts', default='')
p.add_argument('--xcuts', default='')
a = p.parse_args()

vertical = {'M1', 'M3', 'M5', 'M7'}
segs = collections.defaultdict(list)   # layer -> [(x1,y1,x2,y2)]
nets = 0
with open(a.guide) as f:
    state = 0
    for n, line in enumerate(f, 1):
        s = line.split()
        if not s:
            continue
        if state == 0:
            nets += 1; state = 1
        elif state == 1:
            if s != ['(']:
                sys.exit(f'guide_map: line {n}: expected "(" got {line!r}')
            state = 2
        else:
            if s == [')']:
                state = 0; continue
            if len(s) != 5:
                sys.exit(f'guide_map: line {n}: unparsed {line!r}')
            x1, y1, x2, y2 = (int(v) / 1000 for v in s[:4])
            segs[s[4]].append((x1, y1, x2, y2))
if state != 0 or nets == 0:
    sys.exit('guide_map: truncated or empty guide file')

def profile(layer, cut, along_y):
    """Count segments of layer crossing the cut; bins along the other axis."""
    bins = [0] * a.bins
    span = a.width if along_y else a.height
    for x1, y1, x2, y2 in segs[layer]:
        lo, hi = (y1, y2) if along_y else (x1, x2)
        if lo < cut < hi:
            c = ((x1 + x2) / 2) if along_y else ((y1 + y2) / 2)
            bins[min(a.bins - 1, int(c / span * a.bins))] += 1
    return bins

print(f'nets {nets}; die {a.width} x {a.height} um; {a.bins} bins')
for cut in [float(v) for v in a.ycuts.split(',') if v]:
    print(f'horizontal cut y={cut}: crossing guides per vertical layer, by x bin of {a.width/a.bins:.1f} um')
    for layer in ('M3', 'M5'):
        b = profile(layer, cut, True)
        print(f'  {layer} total {sum(b):5d} | ' + ' '.join(f'{v:4d}' for v in b))
for cut in [float(v) for v in a.xcuts.split(',') if v]:
    print(f'vertical cut x={cut}: crossing guides per horizontal layer, by y bin of {a.height/a.bins:.1f} um')
    for layer in ('M2', 'M4', 'M6'):
        b = profile(layer, cut, False)
        print(f'  {layer} total {sum(b):5d} | ' + ' '.join(f'{v:4d}' for v in b))
