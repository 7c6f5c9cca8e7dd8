import re, sys, collections
deff = sys.argv[1]
txt = open(deff).read()
dbu = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', txt).group(1))
nets_sec = txt[txt.index('\nNETS '):txt.index('END NETS')]
HY0, HY1 = 1160.46, 1209.60   # channel between the partition rows
VX0, VX1 = 1512.96, 1562.88   # channel between the columns
xcuts = [float(v) for v in sys.argv[2].split(',')]
ycuts = [float(v) for v in sys.argv[3].split(',')]
hc = {x: collections.defaultdict(set) for x in xcuts}
vc = {y: collections.defaultdict(set) for y in ycuts}
for chunk in re.split(r'\n\s*- ', nets_sec)[1:]:
    name, _, body = chunk.partition(' ')
    if '+ ROUTED' not in body: continue
    for seg in re.split(r'\bNEW\b|\+ ROUTED', body)[1:]:
        lm = re.match(r'\s*(\S+)', seg); layer = lm.group(1)
        pts = re.findall(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)', seg)
        prev = None
        for px, py in pts:
            x = prev[0] if (prev and px == '*') else int(px) if px != '*' else 0
            y = prev[1] if (prev and py == '*') else int(py) if py != '*' else 0
            if prev and (x, y) != prev:
                x0, x1 = sorted((prev[0]/dbu, x/dbu)); y0, y1 = sorted((prev[1]/dbu, y/dbu))
                if y0 == y1 and HY0 <= y0 <= HY1:
                    for c in xcuts:
                        if x0 < c < x1: hc[c][layer].add(name)
                if x0 == x1 and VX0 <= x0 <= VX1:
                    for c in ycuts:
                        if y0 < c < y1: vc[c][layer].add(name)
            prev = (x, y)
for c in xcuts:
    allnets = set().union(*hc[c].values()) if hc[c] else set()
    print(f"x={c:7.1f} horizontal nets {len(allnets):4d} " + ' '.join(f"{l}:{len(s)}" for l, s in sorted(hc[c].items())))
for c in ycuts:
    allnets = set().union(*vc[c].values()) if vc[c] else set()
    print(f"y={c:7.1f} vertical nets {len(allnets):4d} " + ' '.join(f"{l}:{len(s)}" for l, s in sorted(vc[c].items())))
