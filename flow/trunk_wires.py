import odb

FIXED = "FIXED"


# The detailed router takes up again every net whose first path is ROUTED,
# so routed trunk wiring is encoded again as FIXED before the other nets are
# routed around it.
def fix_wire(net):
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    ops = []
    op = decoder.next()
    while op != odb.dbWireDecoder.END_DECODE:
        if op == odb.dbWireDecoder.PATH:
            ops.append(("path", decoder.getLayer()))
        elif op == odb.dbWireDecoder.JUNCTION:
            ops.append(("junction", decoder.getJunctionValue()))
        elif op == odb.dbWireDecoder.SHORT:
            ops.append(("short", decoder.getJunctionValue(), decoder.getLayer()))
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if op == odb.dbWireDecoder.POINT else decoder.getPoint_ext()
            ops.append(("point", decoder.getJunctionId(), point))
        elif op == odb.dbWireDecoder.VIA:
            ops.append(("via", decoder.getJunctionId(), decoder.getVia()))
        elif op == odb.dbWireDecoder.TECH_VIA:
            ops.append(("tech_via", decoder.getJunctionId(), decoder.getTechVia()))
        elif op == odb.dbWireDecoder.RECT:
            # getRect has no binding for its outputs, so the offsets are read
            # from the wire's data at the patch's own index
            index = decoder.getJunctionId()
            ops.append(("rect", [net.getWire().getData(index + k) for k in range(4)]))
        elif op == odb.dbWireDecoder.ITERM:
            ops.append(("iterm", decoder.getITerm()))
        elif op == odb.dbWireDecoder.BTERM:
            ops.append(("bterm", decoder.getBTerm()))
        elif op == odb.dbWireDecoder.RULE:
            ops.append(("rule", decoder.getRule()))
        else:
            raise RuntimeError(f"{net.getName()}: wire op {op} cannot be copied")
        op = decoder.next()

    odb.dbWire_destroy(net.getWire())
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(net))
    ids = {}
    for index, item in enumerate(ops):
        following = ops[index + 1] if index + 1 < len(ops) else ("end",)
        rule = following[1] if following[0] == "rule" else None
        kind = item[0]
        if kind in ("path", "junction"):
            start = item[1] if kind == "path" else ids[item[1]]
            if rule is not None:
                encoder.newPath(start, FIXED, rule)
            else:
                encoder.newPath(start, FIXED)
        elif kind == "short":
            encoder.newPathShort(ids[item[1]], item[2], FIXED)
        elif kind == "point":
            ids[item[1]] = encoder.addPoint(*item[2])
        elif kind == "via":
            ids[item[1]] = encoder.addVia(item[2])
        elif kind == "tech_via":
            ids[item[1]] = encoder.addTechVia(item[2])
        elif kind == "rect":
            encoder.addRect(*item[1])
        elif kind == "iterm":
            encoder.addITerm(item[1])
        elif kind == "bterm":
            encoder.addBTerm(item[1])
    encoder.end()
