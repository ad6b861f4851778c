# ============================================================================
# floorplan.py : fixed sites of the lanes' MOVE logic and block RAMs
# ============================================================================
#
# nextpnr-ecp5 runs this file after packing and before placement, with the
# packed design in `ctx`. Each receiver's falling-edge MOVE flop and the gate
# that drives its DELAYF get a logic tile at the die edge, in the row of the
# lane's pad, because the path from the flop through the gate to the pad has
# half a word cycle. Each lane's two block RAMs get the free sites nearest
# its pad. The placer is free everywhere else.
#
# The sites are fixed through the BEL attribute, which both placers take as a
# user placement. Region constraints are not used: the static placer's global
# step does not see them, and its legalizer then searches outwards from the
# solver's location for every constrained cell, which did not finish.
#
# Lanes of one word domain whose pads share a row share a tile, since the
# flops of a tile share one clock and one clock edge. The pad of every lane
# comes from its LPF site and the Trellis pin database (PF_IODB), so a change
# of the pin plan moves the sites with it. The script stops nextpnr when a
# cell or a site it needs is missing.

import json
import os
import sys

ROOT = os.environ.get("PF_ROOT", os.getcwd())
sys.path.insert(0, os.path.join(ROOT, "tools"))

import lane_map  # noqa: E402

IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"

# logic columns beside the left and right rows of pads
EDGE_COLUMN = {0: 2, 126: 124}

# rows searched above and below a pad row for a free logic tile
ROW_SEARCH = 4

SLICES = "ABCD"


def fail(message):
    raise RuntimeError("floorplan: " + message)


def load_pins():
    path = os.environ.get("PF_IODB", IODB)
    if not os.path.exists(path):
        fail("no pin database at %s" % path)
    return json.load(open(path))["packages"]["CABGA381"]


def pad_location(name):
    cell = ctx.cells[name]
    if "LOC" not in cell.attrs:
        fail("pad %s has no LOCATE in the LPF" % name)
    site = str(cell.attrs["LOC"]).strip('"')
    if site not in pins:
        fail("pad %s: site %s is not a pin of the package" % (name, site))
    return pins[site]["col"], pins[site]["row"]


def cell_named(name):
    for found, cell in ctx.cells:
        if found == name:
            return cell
    fail("no cell %s in the packed design" % name)


rx_domain, _, _ = lane_map.load()
pins = load_pins()
bel_names = set()
for bel in ctx.getBels():
    bel_names.add(str(bel))

# ---------------------------------------------------------------- tiles
# One tile per domain and pad row, in the row of the pad or the nearest row
# with all its flip-flop and LUT sites.
rows = {}
for lane in range(24):
    x, y = pad_location("rx_lane[%d]$tr_io" % lane)
    if x not in EDGE_COLUMN:
        fail("rx_lane[%d] is not on a left or right pad row" % lane)
    rows.setdefault((rx_domain[lane], EDGE_COLUMN[x], y), []).append(lane)


def free_tile(column, row, taken):
    for step in range(ROW_SEARCH + 1):
        for candidate in (row - step, row + step):
            sites = ["X%d/Y%d/SLICE%s.%s%d" % (column, candidate, s, kind, n)
                     for s in SLICES for kind in ("FF", "K") for n in (0, 1)]
            if (column, candidate) not in taken and all(site in bel_names for site in sites):
                return candidate
    fail("no logic tile within %d rows of x %d, y %d" % (ROW_SEARCH, column, row))


taken = set()
placed = 0
for (domain, column, row), lanes in sorted(rows.items()):
    tile_row = free_tile(column, row, taken)
    taken.add((column, tile_row))
    if len(lanes) > 4:
        fail("more than four lanes share pad row %d" % row)
    # flops in slices A and B, gates in slices C and D
    for index, lane in enumerate(sorted(lanes)):
        flop = cell_named("input_lane[%d].receiver.move_follow_TRELLIS_FF_Q" % lane)
        gate = cell_named("input_lane[%d].phy.delay_move_LUT4_Z" % lane)
        flop.setAttr("BEL", "X%d/Y%d/SLICE%s.FF%d" % (column, tile_row, "AB"[index // 2], index % 2))
        gate.setAttr("BEL", "X%d/Y%d/SLICE%s.K%d" % (column, tile_row, "CD"[index // 2], index % 2))
        placed += 2
    print("floorplan: word domain %d, lanes %s, MOVE tile x %d, y %d"
          % (domain, " ".join(str(l) for l in sorted(lanes)), column, tile_row))

print("floorplan: %d MOVE cells fixed" % placed)

# ---------------------------------------------------------------- lane memories
# Each lane's playback and spy block RAMs take the free sites nearest its
# die edge in the block RAM row nearest its pad, so that the memory logic
# and the playback path stay beside the lane.
ebr_sites = {}
for bel in ctx.getBels():
    if str(ctx.getBelType(bel)) == "DP16KD":
        location = ctx.getBelLocation(bel)
        ebr_sites[str(bel)] = (location.x, location.y)
if not ebr_sites:
    fail("no block RAM sites in the device")
ebr_rows = sorted({y for _, y in ebr_sites.values()})

memories = []
for lane in range(24):
    memories.append(("input_lane[%d].receiver.memories.memory.0." % lane,
                     pad_location("rx_lane[%d]$tr_io" % lane)))
for lane in range(8):
    memories.append(("output_lane[%d].transmitter.memories.memory.0." % lane,
                     pad_location("tx_lane[%d]$tr_io" % lane)))

ram_cells = []
for name, cell in ctx.cells:
    if str(cell.type) == "DP16KD":
        ram_cells.append((name, cell))

used = set()
fixed = 0
for prefix, (x, y) in sorted(memories, key=lambda item: item[1][1]):
    cells = [(name, cell) for name, cell in ram_cells if name.startswith(prefix)]
    if len(cells) != 2:
        fail("%s has %d block RAMs, not 2" % (prefix, len(cells)))
    free = [site for site in ebr_sites if site not in used]
    # nearest row first, then nearest the lane's die edge
    free.sort(key=lambda site: (abs(ebr_sites[site][1] - y), abs(ebr_sites[site][0] - x), site))
    for (name, cell), site in zip(sorted(cells), free[:2]):
        cell.setAttr("BEL", site)
        used.add(site)
        fixed += 1

print("floorplan: %d lane block RAMs fixed in rows %s"
      % (fixed, " ".join(str(row) for row in ebr_rows)))
