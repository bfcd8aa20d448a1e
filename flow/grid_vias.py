# ============================================================================
# grid_vias.py : M6 landing pads of the supply via stacks cut to the kit's
#                largest M6 height
# ============================================================================

# pdngen joins each macro-grid M5 strap to the M8 strap above it with a via
# stack whose arrays take the whole 0.8 um of the M8 strap, so its M6 pads
# stand 0.756 um tall. The kit's deck allows M6 (a horizontal layer) at most
# 640 nm across (rule M6.W.2) and no height that is a multiple of 64 nm up to
# that (M6.W.3). This step, run on the routed database, rebuilds each such
# via array with fewer rows and cuts the stack's M6 rectangle to match. Only
# supply metal over the macros shrinks, so no signal wire is touched.
#
#   openroad -python flow/grid_vias.py DATABASE
#
# The database is written in place. The step fails if any supply pad on M6
# is still over the limit afterwards.

import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from session import Session  # noqa: E402

LAYER = "M6"
MAX_HEIGHT_NM = 640       # M6.W.2
STEP_NM = 64              # M6.W.3: no height that is a multiple of this


def allowed(height, dbu):
    nm = height * 1000 // dbu
    return nm <= MAX_HEIGHT_NM and nm % STEP_NM != 0


def layer_box(via, layer):
    boxes = [box for box in via.getBoxes() if box.getTechLayer() == layer]
    if not boxes:
        return None
    return (min(box.yMin() for box in boxes), max(box.yMax() for box in boxes))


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
    raise SystemExit(f"grid_vias.py: FAIL no row count of {via.getName()} fits {MAX_HEIGHT_NM} nm on {LAYER}")


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: grid_vias.py DATABASE")
    path = sys.argv[1]
    session = Session()
    block = session.read(path)
    dbu = session.dbu
    layer = block.getTech().findLayer(LAYER)
    supplies = [net for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")]
    if not supplies:
        raise SystemExit("grid_vias.py: FAIL no supply nets")

    # Vias whose pad on the layer is too tall, and their replacements
    replaced = {}
    for via in block.getVias():
        span = layer_box(via, layer)
        if span is None or allowed(span[1] - span[0], dbu):
            continue
        if not via.hasParams():
            raise SystemExit(f"grid_vias.py: FAIL {via.getName()} has no array parameters")
        replaced[via.getName()] = shorter_via(block, via, layer, dbu)

    vias = 0
    rects = 0
    for net in supplies:
        for swire in net.getSWires():
            for box in list(swire.getWires()):
                if box.isVia():
                    via = box.getBlockVia()
                    if via is None or via.getName() not in replaced:
                        continue
                    x, y = box.getViaXY()
                    shape = box.getWireShapeType()
                    odb.dbSBox.destroy(box)
                    odb.dbSBox.create(swire, replaced[via.getName()], x, y, shape)
                    vias += 1
                elif box.getTechLayer() == layer and not allowed(box.yMax() - box.yMin(), dbu):
                    # The stack's own rectangle: as tall as the new pads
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
    for net in supplies:
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getBlockVia() or box.getTechVia()
                    span = layer_box(via, layer)
                    if span is not None and not allowed(span[1] - span[0], dbu):
                        left += 1
                elif box.getTechLayer() == layer and not allowed(box.yMax() - box.yMin(), dbu):
                    left += 1
    print(f"grid_vias.py: {vias} via arrays and {rects} {LAYER} rectangles cut to "
          f"{', '.join(sorted(new.getName() for new in set(replaced.values()))) or 'nothing'}")
    if left:
        raise SystemExit(f"grid_vias.py: FAIL {left} supply shapes on {LAYER} still over {MAX_HEIGHT_NM} nm")
    session.write(path)


if __name__ == "__main__":
    main()
