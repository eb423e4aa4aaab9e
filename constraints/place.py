# Run by nextpnr-ecp5 --pre-route. Nothing is confined during placement, because the legaliser of the static
# placer never gives up on a confined cell that finds no tile for its clock. The cells that must sit apart or
# next to a pin are moved here instead, and an error stops the run before routing when one cannot be.
import os
import re
import sys

sys.path.insert(0, os.path.abspath("scripts"))
import tmr_placecheck  # noqa: E402

LOGIC_BELS = ("TRELLIS_COMB", "TRELLIS_FF")
SEARCH_DISTANCE = 24                    # tiles, Manhattan
SEPARATION = int(os.environ.get("PLACE_SEPARATION", "1"))   # tiles between copies of one bit, Chebyshev

# The STOP stages of the output edge clock gate cross from core120 to the edge clock in 2.08 ns, so the
# voter that drives STOP, its edge-clock copies and the core120 copies that feed them sit in these tiles
# next to the gate (columns and rows from the gate's own tile).
STOP_GATE = "clocks.tx_sync"
STOP_BOX = (-7, -2, -3, 3)              # x from, x to, y from, y to
LAUNCH_DISTANCE = 3                     # tiles from a core120 STOP copy to its edge-clock copy
STOP_REACH = 8                          # tiles from the gate when the box is full

# The divider monitor's first core120 stage takes tx_sclk flops within half a core period, of which the
# assumed tx_sclk insertion takes 1.5 ns, so each first-stage flop sits this close to the flop it samples.
MONITOR_FIRST = re.compile(r"^core\.transmitter\.sample_first_[abc]")
MONITOR_DISTANCE = 2                    # tiles, Manhattan


# The maps of the Python API can be walked by a for statement only, not by comprehensions.
def listed(mapping):
    found = []
    for item in mapping:
        found.append(item)
    return found


def ports_of(cell):
    return {item.first: item.second.net for item in listed(cell.ports)}


def param(cell, name, default=""):
    for item in listed(cell.params):
        if item.first == name:
            return str(item.second)
    return default


def location(cell):
    where = ctx.getBelLocation(cell.bel)
    return where.x, where.y, where.z


# LOGIC SITES
sites = {}
for bel in ctx.getBels():
    if str(ctx.getBelType(bel)) in LOGIC_BELS:
        where = ctx.getBelLocation(bel)
        sites.setdefault((where.x, where.y), {})[where.z] = bel

# COPIES OF EVERY PROTECTED BIT
# The hand-made copies are known only from the tmr_hand attribute of the synthesized netlist, because the
# Python API shows no net attributes.
netlist = os.environ.get("PLACE_NETLIST")
if not netlist:
    raise RuntimeError("place: PLACE_NETLIST does not name the synthesized netlist")
try:
    hand = tmr_placecheck.hand_copies(netlist)
except tmr_placecheck.CopyError as error:
    raise RuntimeError("place: %s" % error)

cells = {item.first: item.second for item in listed(ctx.cells)}
owner = {}
for name in cells:
    found = tmr_placecheck.library_copy(name) or hand.get(name)
    if found:
        owner[name] = found
if not owner:
    raise RuntimeError("place: no copy of a triplicated register found")
missing = sorted(set(hand) - set(owner))
if missing:
    raise RuntimeError("place: %d hand-made copies of %s are not in the design (first %s)"
                       % (len(missing), netlist, missing[0]))
hand_bits = {bit for bit, _ in hand.values()}
del hand
members = {}
for name, (bit, _) in owner.items():
    members.setdefault(bit, []).append(name)

# Letters of every copied bit in every tile
contents = {}


def note(name, tile, step):
    if name not in owner:
        return
    bit, letter = owner[name]
    letters = contents.setdefault((bit, tile), {})
    letters[letter] = letters.get(letter, 0) + step
    if letters[letter] == 0:
        del letters[letter]


for name in owner:
    cell = cells[name]
    if cell.bel is None:
        raise RuntimeError("place: %s is not placed" % name)
    note(name, location(cell)[:2], 1)


# MOVABLE UNITS
# A flip-flop fed through DI sits in the logic cell of the LUT that drives it, so the two move together.
# Carry, RAM and wide-function cells are never moved, nor a LUT that feeds the wide multiplexer of its slice
# (F1, FXA, FXB), which only the slice's own wiring reaches.
SLICE_INPUTS = ("F1", "FXA", "FXB")


def feeds_slice_mux(cell):
    output = ports_of(cell).get("F")
    return output is not None and any(user.port in SLICE_INPUTS for user in listed(output.users))


def unit_of(cell):
    if cell.type == "TRELLIS_FF":
        data = ports_of(cell).get("DI")
        if data is None:
            return [(cell, 1)]
        driver = data.driver.cell
        if driver is None or driver.type != "TRELLIS_COMB" or data.driver.port != "F":
            return None
        if param(driver, "MODE", "LOGIC") != "LOGIC" or ports_of(driver).get("OFX") is not None:
            return None
        if location(driver)[:2] != location(cell)[:2] or location(driver)[2] + 1 != location(cell)[2]:
            return None
        if feeds_slice_mux(driver):
            return None
        return [(driver, 0), (cell, 1)]
    if cell.type == "TRELLIS_COMB" and param(cell, "MODE", "LOGIC") == "LOGIC":
        ports = ports_of(cell)
        if ports.get("OFX") is not None or ports.get("FCO") is not None or feeds_slice_mux(cell):
            return None
        if ports.get("F") is not None and any(user.port == "DI" for user in listed(ports["F"].users)):
            return None
        return [(cell, 0)]
    return None


WINDOW = [(dx, dy) for dx in range(1 - SEPARATION, SEPARATION) for dy in range(1 - SEPARATION, SEPARATION)]


def letters_near(bit, tile):
    found = set()
    for dx, dy in WINDOW:
        found.update(contents.get((bit, (tile[0] + dx, tile[1] + dy)), {}))
    return found


def crowded(bit, tile):
    return bool(contents.get((bit, tile))) and len(letters_near(bit, tile)) > 1


# A cell in leading takes its site first and sees only the copies already fixed. The other copies of its bit
# then make way in a second separation.
leading = set()


def settled_near(bit, tile):
    found = set()
    for name in members[bit]:
        if name in fixed:
            where = location(cells[name])
            if max(abs(where[0] - tile[0]), abs(where[1] - tile[1])) < SEPARATION:
                found.add(owner[name][1])
    return found


def accepts(unit, tile):
    for cell, _ in unit:
        if cell.name in owner:
            bit, letter = owner[cell.name]
            near = settled_near(bit, tile) if cell.name in leading else letters_near(bit, tile)
            if near - {letter}:
                return False
    return True


def try_tile(unit, tile):
    # Every logic cell holds its LUT at z = 4i and its flip-flop at z = 4i + 1
    slots = sites.get(tile, {})
    paired = len(unit) == 2
    for base in range(0, 32, 4):
        if paired:
            wanted = [(unit[0][0], slots.get(base)), (unit[1][0], slots.get(base + 1))]
        else:
            wanted = [(unit[0][0], slots.get(base + unit[0][1]))]
        if any(bel is None or not ctx.checkBelAvail(bel) for _, bel in wanted):
            continue
        for cell, bel in wanted:
            ctx.bindBel(bel, cell, STRENGTH_WEAK)
        if all(ctx.isBelLocationValid(bel, False) for _, bel in wanted):
            return True
        for _, bel in wanted:
            ctx.unbindBel(bel)
    return False


OFFSETS = sorted(((dx, dy) for dx in range(-SEARCH_DISTANCE, SEARCH_DISTANCE + 1)
                  for dy in range(-SEARCH_DISTANCE, SEARCH_DISTANCE + 1)
                  if 0 < abs(dx) + abs(dy) <= SEARCH_DISTANCE),
                 key=lambda offset: (abs(offset[0]) + abs(offset[1]), offset))


def move(unit, tiles):
    old = [(cell, cell.bel, location(cell)[:2]) for cell, _ in unit]
    for cell, bel, _ in old:
        ctx.unbindBel(bel)
    for tile in tiles:
        if accepts(unit, tile) and try_tile(unit, tile):
            for cell, _, previous in old:
                note(cell.name, previous, -1)
                note(cell.name, tile, 1)
            return tile
    for cell, bel, _ in old:
        ctx.bindBel(bel, cell, STRENGTH_WEAK)
    return None


# A unit that finds no free site takes the nearest tile it may use and sends the cells there to their own
# nearest free sites. Those cells have no placement rule beyond the copy rule, which move keeps.
CLEARED_TILES = 8


def tile_cells(tile):
    found = {}
    for _, bel in sorted(sites.get(tile, {}).items()):
        cell = ctx.getBoundBelCell(bel)
        if cell is not None:
            found[cell.name] = cell
    return list(found.values())


def make_room(unit, tiles, avoid, limit=CLEARED_TILES):
    own = {cell.name for cell, _ in unit}
    candidates = [tile for tile in tiles if accepts(unit, tile)][:limit]
    for tile in candidates:
        away = [(tile[0] + dx, tile[1] + dy) for dx, dy in OFFSETS]
        away = [place for place in away if place not in avoid]
        for kind in ("TRELLIS_FF", "TRELLIS_COMB"):
            for cell in tile_cells(tile):
                if cell.type != kind or cell.name in own or cell.name in fixed:
                    continue
                other = unit_of(cell)
                if other is not None and move(other, away) is not None:
                    moved.append(other)
                    if kind == "TRELLIS_COMB" and move(unit, [tile]) is not None:
                        return tile
            if move(unit, [tile]) is not None:
                return tile
    return None


def net_length(net):
    points = []
    if net.driver.cell is not None and net.driver.cell.bel is not None:
        points.append(ctx.getBelLocation(net.driver.cell.bel))
    for user in listed(net.users):
        if user.cell is not None and user.cell.bel is not None:
            points.append(ctx.getBelLocation(user.cell.bel))
    if len(points) < 2:
        return 0
    xs = [point.x for point in points]
    ys = [point.y for point in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


def placed_length():
    return sum(net_length(item.second) for item in listed(ctx.nets) if not item.first.startswith("$glbnet$"))


total_before = placed_length()
moved = []

# STOP DRIVERS NEXT TO THE GATE
gate = cells.get(STOP_GATE)
if gate is None or gate.bel is None:
    raise RuntimeError("place: %s is not in the design or not placed" % STOP_GATE)
stop = ports_of(gate).get("STOP")
if stop is None or stop.driver.cell is None:
    raise RuntimeError("place: STOP of %s has no driver" % STOP_GATE)


def flops_feeding(cell, ports):
    found = []
    for port in ports:
        net = ports_of(cell).get(port)
        if net is None or net.driver.cell is None:
            continue
        if net.driver.cell.type == "TRELLIS_FF":
            found.append(net.driver.cell)
        elif net.driver.cell.type == "TRELLIS_COMB" and port == "DI":
            # A LUT packed with the flop passes the copy on
            found.extend(flops_feeding(net.driver.cell, ("A", "B", "C", "D")))
    return found


stop_cells = [stop.driver.cell]
feeds = {}
if stop.driver.cell.type == "TRELLIS_COMB":
    # A voter drives STOP, and the copies it votes go with it, each followed by the core120 copy that
    # feeds it, which goes as close to it as the box allows
    for copy in flops_feeding(stop.driver.cell, ("A", "B", "C", "D")):
        stop_cells.append(copy)
        for source in flops_feeding(copy, ("DI", "M")):
            stop_cells.append(source)
            feeds[source.name] = copy

gate_x, gate_y, _ = location(gate)
box = [(gate_x + dx, gate_y + dy) for dx in range(STOP_BOX[0], STOP_BOX[1] + 1)
       for dy in range(STOP_BOX[2], STOP_BOX[3] + 1) if (gate_x + dx, gate_y + dy) in sites]
box.sort(key=lambda tile: (abs(tile[0] - gate_x) + abs(tile[1] - gate_y), tile))
# The edge stage has a whole edge period to the gate, so when the box is full its cells may go further out
wide = [(gate_x + dx, gate_y + dy) for dx in range(-STOP_REACH, 1) for dy in range(-STOP_REACH, STOP_REACH + 1)
        if (gate_x + dx, gate_y + dy) in sites and (gate_x + dx, gate_y + dy) not in box]
wide.sort(key=lambda tile: (abs(tile[0] - gate_x) + abs(tile[1] - gate_y), tile))
fixed = set()
for cell in stop_cells:
    unit = unit_of(cell)
    if unit is None:
        raise RuntimeError("place: %s (%s) drives STOP and cannot be moved" % (cell.name, cell.type))
    here = location(cell)[:2]
    if cell.name in feeds:
        # A core120 copy may leave the box for a tile next to its edge-clock copy, because the tiles by the
        # gate can be full
        target = location(feeds[cell.name])[:2]
        near = [(target[0] + dx, target[1] + dy) for dx, dy in [(0, 0)] + OFFSETS
                if abs(dx) + abs(dy) <= LAUNCH_DISTANCE and (target[0] + dx, target[1] + dy) in sites]
        tiles = sorted(set(box) | set(near), key=lambda tile: (abs(tile[0] - target[0]) + abs(tile[1] - target[1]), tile))
        stays = abs(here[0] - target[0]) + abs(here[1] - target[1]) <= 1
    else:
        tiles = box + wide
        stays = here in box
    if not stays:
        tile = move(unit, tiles)
        if tile is None:
            tile = make_room(unit, tiles, set(tiles), len(tiles))
        if tile is None:
            raise RuntimeError("place: no legal site for %s next to %s" % (cell.name, STOP_GATE))
        moved.append(unit)
    for member, _ in unit:
        fixed.add(member.name)
        print("place: STOP driver %s at X%d/Y%d" % ((member.name,) + location(member)[:2]))

# COPY SEPARATION
# Where a tile holds two copies of one bit, or copies closer than the separation, the copy with most cells
# there stays and the others go to the nearest tile that holds no other copy of that bit within the separation.
failed = []
distances = []


def separate():
    keys = sorted(key for key in contents if crowded(*key))
    for bit, tile in keys:
        if not crowded(bit, tile):
            continue
        window = {(tile[0] + dx, tile[1] + dy) for dx, dy in WINDOW}
        here = [name for name in members[bit] if location(cells[name])[:2] in window]
        letters = {}
        for name in here:
            letters[owner[name][1]] = letters.get(owner[name][1], 0) + 1
        pinned = sorted({owner[name][1] for name in here if name in fixed})
        if len(pinned) > 1:
            failed.append("%s copies %s are both fixed near X%d/Y%d" % ((bit, "".join(pinned)) + tile))
            continue
        # A copy whose flip-flop is tied to a carry or wide-function cell stays, and the others move
        stuck = sorted({owner[name][1] for name in here if unit_of(cells[name]) is None} - set(pinned))
        if len(stuck) + len(pinned) > 1:
            failed.append("%s copies %s cannot leave X%d/Y%d" % ((bit, "".join(pinned + stuck)) + tile))
            continue
        keep = (pinned + stuck)[0] if pinned or stuck else max(sorted(letters), key=letters.get)
        for name in here:
            if owner[name][1] == keep:
                continue
            origin = location(cells[name])[:2]
            unit = unit_of(cells[name])
            if unit is None:
                failed.append("%s (%s) cannot be moved" % (name, cells[name].type))
                continue
            tiles = [(origin[0] + dx, origin[1] + dy) for dx, dy in OFFSETS]
            target = move(unit, tiles)
            if target is None:
                target = make_room(unit, tiles, set())
            if target is None:
                failed.append("%s has no legal site within %d tiles of X%d/Y%d"
                              % ((name, SEARCH_DISTANCE) + origin))
                continue
            moved.append(unit)
            distances.append(abs(target[0] - origin[0]) + abs(target[1] - origin[1]))
    return keys


shared = separate()

# MONITOR FIRST STAGES NEXT TO THEIR SOURCES
# The first stages are copies made by hand, so each one leads and the other copies of its bit make way.
monitor_cells = [cell for name, cell in sorted(cells.items()) if MONITOR_FIRST.match(name) and cell.type == "TRELLIS_FF"]
if not monitor_cells:
    raise RuntimeError("place: no first stage of the divider monitor found")


def blocked(unit, tiles):
    found = []
    for tile in tiles:
        for cell, _ in unit:
            if cell.name in owner:
                bit, letter = owner[cell.name]
                near = settled_near(bit, tile) - {letter}
                if near:
                    found.append("X%d/Y%d near copy %s" % (tile + ("".join(sorted(near)),)))
    return found


for cell in monitor_cells:
    sources = flops_feeding(cell, ("DI", "M"))
    if len(sources) != 1:
        raise RuntimeError("place: %s samples %d flops, not one" % (cell.name, len(sources)))
    target = location(sources[0])[:2]
    here = location(cell)[:2]
    unit = unit_of(cell)
    for member, _ in unit or []:
        leading.add(member.name)
    if abs(here[0] - target[0]) + abs(here[1] - target[1]) > MONITOR_DISTANCE or not accepts(unit or [], here):
        tiles = [(target[0] + dx, target[1] + dy) for dx, dy in [(0, 0)] + OFFSETS
                 if abs(dx) + abs(dy) <= MONITOR_DISTANCE and (target[0] + dx, target[1] + dy) in sites]
        tile = move(unit, tiles) if unit is not None else None
        if tile is None and unit is not None:
            tile = make_room(unit, tiles, set(tiles), len(tiles))
        if tile is None:
            raise RuntimeError("place: no site for %s within %d tiles of %s (%s)" %
                               (cell.name, MONITOR_DISTANCE, sources[0].name,
                                ", ".join(blocked(unit or [], tiles)) or "every tile full or of another clock"))
        moved.append(unit)
    for member, _ in unit or [(cell, 1)]:
        fixed.add(member.name)
    print("place: monitor stage %s at X%d/Y%d" % ((cell.name,) + location(cell)[:2]))

displaced = separate()

remaining = sum(1 for key in contents if crowded(*key))
total_after = placed_length()
moved_cells = sum(len(unit) for unit in moved)
shared_bits = {bit for bit, _ in shared}
print("place: %d of %d copied bits (%d of %d hand-made) closer than %d tiles, %d cells moved (mean %.1f, largest %d "
      "tiles), %d remain shared"
      % (len(shared_bits), len(members), len(shared_bits & hand_bits), len(hand_bits), SEPARATION, moved_cells,
         sum(distances) / max(1, len(distances)), max(distances, default=0), remaining))
print("place: %d tiles cleared of copies after the monitor stages took their sites" % len(displaced))
print("place: placed wirelength %d before the moves, %d after (%+.2f%%)"
      % (total_before, total_after, 100.0 * (total_after - total_before) / max(1, total_before)))

report = os.environ.get("PLACE_REPORT")
if report:
    with open(report, "w") as handle:
        handle.write("separation %d\nshared_tiles %d\nshared_bits %d\nshared_hand_bits %d\nbits %d\nhand_bits %d\n"
                     "moved_cells %d\ndisplaced_tiles %d\nremaining %d\nwirelength_before %d\nwirelength_after %d\n"
                     % (SEPARATION, len(shared), len(shared_bits), len(shared_bits & hand_bits), len(members),
                        len(hand_bits), moved_cells, len(displaced), remaining, total_before, total_after))

# A copy that found no site can still have been left alone by later moves of its partners, so only
# copies still sharing a tile stop the run. The placement check after routing judges the result again.
for line in failed[:20]:
    print("place: " + line)
if remaining:
    raise RuntimeError("place: %d cells could not be separated, %d tiles still hold two copies"
                       % (len(failed), remaining))
