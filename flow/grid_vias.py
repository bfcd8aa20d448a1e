# ============================================================================
# grid_vias.py : supply via stack pads cut to the kit's rules
# ============================================================================

# Two steps rebuild via arrays of the supply grid in place, each followed by
# a check that fails the step if an oversized pad is left.
#
#   openroad -python flow/grid_vias.py rails DATABASE    floorplan stage
#   openroad -python flow/grid_vias.py macros DATABASE   ECO stage
#
# rails: the M3 pads of the V2 and V3 arrays in the stacks from the M2 rails
# to M9 are cut to the V3 cut's height (24 nm, set by the M4 width), centred
# on the rail. pdngen takes the enclosures of the kit's single-cut VIA23 and
# VIA34, which leave a 34 nm M3 pad. A signal VIA23 on the M2 track next to
# the rail (45 nm from its centre) then lands its M3 14 nm from that pad, 4
# nm short of the M3 spacing. The scan-enable pin of SDFHx1 is an M2 bar on
# exactly that track beside VSS, so under a strap its up-vias broke the
# spacing, and the detailed router ended on two such markers (runs 14 and
# 15). With 24 nm pads the gap is 19 nm.
#
# macros: pdngen joins each macro-grid M5 strap to the M8 strap above it
# with a via stack whose arrays take the whole 0.8 um of the M8 strap, so
# its M6 pads stand 0.756 um tall. The kit's deck allows M6 (a horizontal
# layer) at most 640 nm across (rule M6.W.2) and no height that is a
# multiple of 64 nm up to that (M6.W.3). This step, run on the routed
# database, rebuilds each such via array with fewer rows and cuts the
# stack's M6 rectangle to match. Only supply metal over the macros shrinks,
# so no signal wire is touched.

import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from session import Session  # noqa: E402

RAIL_PAD_LAYER = "M3"
RAIL_CUT_LAYERS = ("V2", "V3")
RAIL_PAD_NM = 24

MACRO_PAD_LAYER = "M6"
MAX_HEIGHT_NM = 640       # M6.W.2
STEP_NM = 64              # M6.W.3: no height that is a multiple of this


def layer_box(via, layer):
    boxes = [box for box in via.getBoxes() if box.getTechLayer() == layer]
    if not boxes:
        return None
    return (min(box.yMin() for box in boxes), max(box.yMax() for box in boxes))


def supply_nets(block):
    nets = [net for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")]
    if not nets:
        raise SystemExit("grid_vias.py: FAIL no supply nets")
    return nets


def swap_vias(nets, replaced):
    """Each placed via of the supply wires that has a replacement takes it."""
    count = 0
    for net in nets:
        for swire in net.getSWires():
            for box in list(swire.getWires()):
                if not box.isVia():
                    continue
                via = box.getBlockVia()
                if via is None or via.getName() not in replaced:
                    continue
                x, y = box.getViaXY()
                shape = box.getWireShapeType()
                odb.dbSBox.destroy(box)
                odb.dbSBox.create(swire, replaced[via.getName()], x, y, shape)
                count += 1
    return count


def placed_vias(nets):
    vias = set()
    for net in nets:
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia() and box.getBlockVia() is not None:
                    vias.add(box.getBlockVia())
    return vias


# ----------------------------------------------------------------------------
# Rail stacks: M3 pads
# ----------------------------------------------------------------------------

def rail_pad_too_tall(via, layer, dbu):
    span = layer_box(via, layer)
    return span is not None and (span[1] - span[0]) * 1000 // dbu > RAIL_PAD_NM


def rail_via(block, via, layer, dbu):
    """The same array with its M3 enclosure across the rail cut to the pad height."""
    params = via.getViaParams()
    enclosure = (RAIL_PAD_NM * dbu // 1000 - params.getYCutSize()) // 2
    if enclosure < 0:
        raise SystemExit(f"grid_vias.py: FAIL {via.getName()} has cuts taller than {RAIL_PAD_NM} nm")
    if params.getTopLayer() == layer:
        params.setYTopEnclosure(enclosure)
    else:
        params.setYBottomEnclosure(enclosure)
    name = f"{via.getName()}_{layer.getName()}{RAIL_PAD_NM}"
    candidate = block.findVia(name)
    if candidate is None:
        candidate = odb.dbVia.create(block, name)
        if via.getViaGenerateRule() is not None:
            candidate.setViaGenerateRule(via.getViaGenerateRule())
        candidate.setViaParams(params)
    return candidate


def rails(block, dbu):
    tech = block.getTech()
    layer = tech.findLayer(RAIL_PAD_LAYER)
    cuts = {tech.findLayer(name) for name in RAIL_CUT_LAYERS}
    nets = supply_nets(block)

    replaced = {}
    for via in placed_vias(nets):
        if not any(box.getTechLayer() in cuts for box in via.getBoxes()):
            continue
        if not rail_pad_too_tall(via, layer, dbu):
            continue
        if not via.hasParams():
            raise SystemExit(f"grid_vias.py: FAIL {via.getName()} has no array parameters")
        replaced[via.getName()] = rail_via(block, via, layer, dbu)

    vias = swap_vias(nets, replaced)

    left = [via.getName() for via in placed_vias(nets)
            if any(box.getTechLayer() in cuts for box in via.getBoxes()) and rail_pad_too_tall(via, layer, dbu)]
    print(f"grid_vias.py: {vias} via arrays with {RAIL_PAD_LAYER} pads cut to {RAIL_PAD_NM} nm "
          f"({', '.join(sorted(new.getName() for new in replaced.values())) or 'nothing'})")
    if left:
        raise SystemExit(f"grid_vias.py: FAIL {RAIL_PAD_LAYER} pads over {RAIL_PAD_NM} nm remain in {', '.join(left)}")


# ----------------------------------------------------------------------------
# Macro stacks: M6 pads
# ----------------------------------------------------------------------------

def allowed(height, dbu):
    nm = height * 1000 // dbu
    return nm <= MAX_HEIGHT_NM and nm % STEP_NM != 0


def shorter_via(block, via, layer, dbu):
    """The same array with as many rows as fit the height limit."""
    params = via.getViaParams()
    original = params.getNumCutRows()
    rows = original
    while rows > 1:
        rows -= 1
        name = via.getName().replace(f"_{original}_", f"_{rows}_", 1)
        if name == via.getName():
            name = f"{via.getName()}_rows{rows}"
        candidate = block.findVia(name)
        if candidate is None:
            candidate = odb.dbVia.create(block, name)
            if via.getViaGenerateRule() is not None:
                candidate.setViaGenerateRule(via.getViaGenerateRule())
            params.setNumCutRows(rows)
            candidate.setViaParams(params)
        low, high = layer_box(candidate, layer)
        if allowed(high - low, dbu):
            return candidate
    raise SystemExit(f"grid_vias.py: FAIL no row count of {via.getName()} fits {MAX_HEIGHT_NM} nm on {MACRO_PAD_LAYER}")


def macros(block, dbu):
    layer = block.getTech().findLayer(MACRO_PAD_LAYER)
    nets = supply_nets(block)

    # Vias whose pad on the layer is too tall, and their replacements
    replaced = {}
    for via in block.getVias():
        span = layer_box(via, layer)
        if span is None or allowed(span[1] - span[0], dbu):
            continue
        if not via.hasParams():
            raise SystemExit(f"grid_vias.py: FAIL {via.getName()} has no array parameters")
        replaced[via.getName()] = shorter_via(block, via, layer, dbu)

    vias = swap_vias(nets, replaced)

    # The stack's own rectangle: as tall as the new pads
    rects = 0
    for net in nets:
        for swire in net.getSWires():
            for box in list(swire.getWires()):
                if box.isVia() or box.getTechLayer() != layer or allowed(box.yMax() - box.yMin(), dbu):
                    continue
                centre = (box.yMin() + box.yMax()) // 2
                pads = [layer_box(new, layer) for new in replaced.values()]
                half = max(high - low for low, high in pads) // 2
                x_min, x_max = box.xMin(), box.xMax()
                shape = box.getWireShapeType()
                odb.dbSBox.destroy(box)
                odb.dbSBox.create(swire, layer, x_min, centre - half, x_max, centre + half, shape,
                                  odb.dbSBox.VERTICAL)
                rects += 1

    # Nothing on the layer over the limit may remain
    left = 0
    for net in nets:
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getBlockVia() or box.getTechVia()
                    span = layer_box(via, layer)
                    if span is not None and not allowed(span[1] - span[0], dbu):
                        left += 1
                elif box.getTechLayer() == layer and not allowed(box.yMax() - box.yMin(), dbu):
                    left += 1
    print(f"grid_vias.py: {vias} via arrays and {rects} {MACRO_PAD_LAYER} rectangles cut to "
          f"{', '.join(sorted(new.getName() for new in set(replaced.values()))) or 'nothing'}")
    if left:
        raise SystemExit(f"grid_vias.py: FAIL {left} supply shapes on {MACRO_PAD_LAYER} still over {MAX_HEIGHT_NM} nm")


def main():
    steps = {"rails": rails, "macros": macros}
    if len(sys.argv) != 3 or sys.argv[1] not in steps:
        raise SystemExit("usage: grid_vias.py rails|macros DATABASE")
    path = sys.argv[2]
    session = Session()
    block = session.read(path)
    steps[sys.argv[1]](block, session.dbu)
    session.write(path)


if __name__ == "__main__":
    main()
