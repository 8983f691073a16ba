"""Shapes and codes of a routed net's wire, read with the database's wire decoder"""

import odb

D = odb.dbWireDecoder
NAMES = {getattr(D, name): name for name in
         ("PATH", "JUNCTION", "SHORT", "VWIRE", "POINT", "POINT_EXT", "VIA", "TECH_VIA",
          "RECT", "ITERM", "BTERM", "RULE", "END_DECODE")}


def rectangle(wire, decoder):
    """Offsets of a RECT from the current point. The decoder's own call has no binding for its
    output arguments, so they are read from the opcode and the three operands after it."""
    index = decoder.getJunctionId()
    return tuple(wire.getData(index + offset) for offset in range(4))


def codes(wire):
    """Every opcode of a wire with its values, by name, so that two databases compare."""
    decoder = D()
    decoder.begin(wire)
    items = []
    while True:
        op = decoder.next()
        if op == D.END_DECODE:
            return items
        name = NAMES.get(op)
        if name is None:
            raise RuntimeError("wire of %s: unknown opcode %d" % (wire.getNet().getName(), op))
        if name in ("PATH", "JUNCTION", "SHORT", "VWIRE"):
            item = (name, decoder.getLayer().getName(), str(decoder.getWireType()))
            if name != "PATH":
                item += (decoder.getJunctionValue(),)
        elif name == "POINT":
            item = (name,) + tuple(decoder.getPoint())
        elif name == "POINT_EXT":
            item = (name,) + tuple(decoder.getPoint_ext())
        elif name == "VIA":
            item = (name, decoder.getVia().getName())
        elif name == "TECH_VIA":
            item = (name, decoder.getTechVia().getName())
        elif name == "RECT":
            item = (name,) + rectangle(wire, decoder)
        elif name == "ITERM":
            iterm = decoder.getITerm()
            item = (name, iterm.getInst().getName(), iterm.getMTerm().getName())
        elif name == "BTERM":
            item = (name, decoder.getBTerm().getName())
        else:
            rule = decoder.getRule()
            item = (name, rule.getNonDefaultRule().getName() if rule.getNonDefaultRule() else "",
                    rule.getLayer().getName(), rule.getWidth())
        items.append(item)


def shapes(wire):
    """Rectangles (layer, x1, y1, x2, y2) and vias (via, x, y) as the wire draws them."""
    decoder = D()
    decoder.begin(wire)
    out = []
    layer = None
    width = 0
    point = None
    extension = None
    points = {}
    while True:
        op = decoder.next()
        if op == D.END_DECODE:
            return out
        if op in (D.PATH, D.JUNCTION, D.SHORT, D.VWIRE):
            layer = decoder.getLayer()
            rule = None
            width = layer.getWidth()
            point = points.get(decoder.getJunctionValue()) if op != D.PATH else None
            extension = None
        elif op == D.RULE:
            rule = decoder.getRule().getNonDefaultRule()
            width = decoder.getRule().getWidth()
        elif op in (D.POINT, D.POINT_EXT):
            if op == D.POINT:
                x, y = decoder.getPoint()
                ext = None
            else:
                x, y, ext = decoder.getPoint_ext()
            if point is not None and point != (x, y):
                half = width // 2
                begin = half if extension is None else extension
                end = half if ext is None else ext
                (x0, y0), (x1, y1) = point, (x, y)
                if y0 == y1:
                    low, high = (x0, x1) if x0 < x1 else (x1, x0)
                    first, last = (begin, end) if x0 < x1 else (end, begin)
                    out.append((layer.getName(), low - first, y0 - half, high + last, y0 + half))
                elif x0 == x1:
                    low, high = (y0, y1) if y0 < y1 else (y1, y0)
                    first, last = (begin, end) if y0 < y1 else (end, begin)
                    out.append((layer.getName(), x0 - half, low - first, x0 + half, high + last))
                else:
                    raise RuntimeError("wire of %s: a diagonal segment" % wire.getNet().getName())
            point = (x, y)
            extension = ext
            points[decoder.getJunctionId()] = point
        elif op in (D.VIA, D.TECH_VIA):
            via = decoder.getVia() if op == D.VIA else decoder.getTechVia()
            out.append((via, point[0], point[1]))
            points[decoder.getJunctionId()] = point
            top = via.getTopLayer()
            layer = via.getBottomLayer() if layer.getName() == top.getName() else top
            layer_rule = rule.getLayerRule(layer) if rule else None
            width = layer_rule.getWidth() if layer_rule else layer.getWidth()
            extension = None
        elif op == D.RECT:
            x1, y1, x2, y2 = rectangle(wire, decoder)
            out.append((layer.getName(), point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2))
