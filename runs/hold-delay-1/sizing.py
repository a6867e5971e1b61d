#!/usr/bin/env python3
# Run from the repository root: python3 runs/hold-delay-1/sizing.py RUN_DIR OUT.txt flow
"""Hold sizing of one LUT4 delay cell from a routed run's SDF and placement.

Minimum arc delays per capture pin, split by whether driver and sink share a
PLC tile, and the smallest hold slack that a direct connection and a
connection through one LUT can reach under the tile model of clock skew
(no skew between cells of one PLC tile, 0.500 ns otherwise).
"""
import collections, json, os, re, sys
sys.path.insert(0, sys.argv[3] if len(sys.argv) > 3 else "flow")
import sdf

SKEW = 0.500
run, out = sys.argv[1], sys.argv[2]
s = sdf.Sdf(os.path.join(run, "routed.sdf"))
modules = json.load(open(os.path.join(run, "placed.json")))["modules"]
cells = next(iter(modules.values()))["cells"]
BEL = re.compile(r"^X(\d+)/Y(\d+)/(\S+)$")
def tile(name):
    m = BEL.match(cells.get(name, {}).get("attributes", {}).get("NEXTPNR_BEL", ""))
    return (int(m.group(1)), int(m.group(2))) if m else None
def ctype(name):
    return s.cells[name]["type"] if name in s.cells else "?"

# clock to Q and LUT delays
tcq = min(lo for c in s.cells.values() if c["type"] == "TRELLIS_FF" for a, b, (lo, _, _) in c["iopath"] if (a, b) == ("CLK", "Q"))
tlut = min(lo for c in s.cells.values() if c["type"] == "TRELLIS_COMB" for a, b, (lo, _, _) in c["iopath"] if a in "ABCD" and b == "F")

# holds per (cell type, pin) at its clock, largest
hold = collections.defaultdict(float)
for c in s.cells.values():
    for data, edge, clock, cedge, setup, h in c["checks"]:
        hold[(c["type"], data)] = max(hold[(c["type"], data)], max(h))

# RAMW input -> (output, downstream COMB pin): the hold of a RAMW input is the
# largest hold of the COMB pins it reaches less the least RAMW-to-COMB delay
ramw_out = {}
for c_name, c in s.cells.items():
    if c["type"] == "TRELLIS_RAMW":
        for a, b, _ in c["iopath"]:
            ramw_out[a] = b
down = collections.defaultdict(lambda: [9e9, 0.0])   # RAMW output -> [least delay, largest hold]
for ((src, sp), (dst, dp)), (lo, _, _) in s.interconnect.items():
    if ctype(src) == "TRELLIS_RAMW" and ctype(dst) == "TRELLIS_COMB":
        entry = down[sp]
        entry[0] = min(entry[0], lo)
        entry[1] = max(entry[1], hold.get(("TRELLIS_COMB", dp), 0.0))

SLICE_OUT = {("TRELLIS_FF", "Q"), ("TRELLIS_COMB", "F"), ("TRELLIS_COMB", "OFX")}
route = collections.defaultdict(lambda: {"same": 9e9, "other": 9e9, "n": 0})
q_to_lut = {"same": 9e9, "other": 9e9}
f_to_di = 9e9
for ((src, sp), (dst, dp)), (lo, _, _) in s.interconnect.items():
    st, dt = ctype(src), ctype(dst)
    if (st, sp) not in SLICE_OUT:
        continue
    where = "same" if tile(src) is not None and tile(src) == tile(dst) else "other"
    if st == "TRELLIS_FF" and dt == "TRELLIS_COMB" and dp in ("A", "B", "C", "D"):
        q_to_lut[where] = min(q_to_lut[where], lo)
    if st == "TRELLIS_COMB" and dt == "TRELLIS_FF" and dp == "DI":
        f_to_di = min(f_to_di, lo)
        continue          # DI is reached only from the LUT of its own slice
    key = None
    if dt == "TRELLIS_FF" and dp == "M":
        key = ("TRELLIS_FF", "M")
    elif dt == "DP16KD" and re.match(r"^(AD|DI|CE|WE|CS)[AB]\d*$", dp):
        key = ("DP16KD", dp.rstrip("0123456789"))
    elif dt == "TRELLIS_RAMW":
        key = ("TRELLIS_RAMW", dp)
    elif dt == "TRELLIS_COMB" and dp == "WRE":
        key = ("TRELLIS_COMB", "WRE")
    if key:
        r = route[key]
        r[where] = min(r[where], lo)
        r["n"] += 1

def hold_of(key):
    kind, pin = key
    if kind == "DP16KD":
        return max(v for (t, p), v in hold.items() if t == "DP16KD" and p.rstrip("0123456789") == pin), 0.0
    if kind == "TRELLIS_RAMW":
        d, h = down[ramw_out[pin]]
        return h, d
    return hold[key], 0.0

lines = [f"Hold sizing of one LUT4 delay cell from {run}", "",
         f"  clock to Q (TRELLIS_FF CLK->Q, least)        {tcq:.3f} ns",
         f"  LUT A/B/C/D -> F (TRELLIS_COMB, least)         {tlut:.3f} ns",
         f"  FF Q -> LUT input, same tile / other tile     {q_to_lut['same']:.3f} / {q_to_lut['other']:.3f} ns",
         f"  LUT F -> FF DI (own slice)                    {f_to_di:.3f} ns, DI hold {hold[('TRELLIS_FF','DI')]:.3f} ns",
         f"  skew between tiles (tile model)               {SKEW:.3f} ns", "",
         "  Route: least delay from any slice output (FF Q, LUT F) to the pin; 'same' only for PLC cells.",
         "  after: RAMW input to LUT RAM write pin, least; hold: largest requirement of the pin (RAMW: of the",
         "  LUT RAM pins that it reaches). Slack = arrival - hold - skew, least over the placements;",
         "  one LUT: source, LUT and capture in tiles S, L, C; S=L=C has no skew.", "",
         f"  {'capture pin':<22} {'arcs':>6} {'same':>6} {'other':>6} {'after':>6} {'hold':>6} {'direct':>7} {'one LUT':>8}  worst LUT case"]
results = []
for key in sorted(route):
    r = route[key]
    h, after = hold_of(key)
    plc = key[0] != "DP16KD"
    same = r["same"] if plc else 9e9
    other = r["other"]
    # direct: source tile S, capture tile C
    cases = [("S!=C", tcq + other + after - h - SKEW)]
    if plc and same < 9e9:
        cases.append(("S=C", tcq + same + after - h))
    direct = min(v for _, v in cases)
    # one LUT
    lut = []
    for s_l in ("same", "other"):
        for l_c in (("same", "other") if plc else ("other",)):
            r_lc = same if l_c == "same" else other
            if r_lc >= 9e9:
                r_lc = other    # no same-tile arc seen: take the other-tile least
            skew = 0.0 if (s_l == "same" and l_c == "same") else SKEW
            lut.append((f"S{'=' if s_l == 'same' else '!='}L{'=' if l_c == 'same' else '!='}C",
                        tcq + q_to_lut[s_l] + tlut + r_lc + after - h - skew))
    if key == ("TRELLIS_FF", "M"):
        # the packer may put the LUT in the capture flip-flop's slice, into DI
        hd = hold[("TRELLIS_FF", "DI")]
        lut.append(("S!=L, LUT on DI", tcq + q_to_lut["other"] + tlut + f_to_di - hd - SKEW))
        lut.append(("S=L, LUT on DI", tcq + q_to_lut["same"] + tlut + f_to_di - hd))
    worst = min(lut, key=lambda item: item[1])
    results.append((key, worst[1]))
    fmt = lambda v: f"{v:6.3f}" if v < 9e9 else "     -"
    lines.append(f"  {key[0] + ' ' + key[1]:<22} {r['n']:>6} {fmt(same)} {fmt(other)} {after:6.3f} {h:6.3f} "
                 f"{direct:7.3f} {worst[1]:8.3f}  {worst[0]}")
# pessimistic EBR case: the least route to any EBR pin, with the largest EBR hold
ebr_route = min(route[k]["other"] for k in route if k[0] == "DP16KD")
ebr_hold = max(v for (t, p), v in hold.items() if t == "DP16KD")
lines += ["", f"  EBR bound over all pins (least route {ebr_route:.3f}, largest hold {ebr_hold:.3f}): "
          f"direct {tcq + ebr_route - ebr_hold - SKEW:.3f}, one LUT "
          f"{tcq + q_to_lut['same'] + tlut + ebr_route - ebr_hold - SKEW:.3f} ns"]
text = "\n".join(lines) + "\n"
open(out, "w").write(text)
print(text)
