# Wire shapes

import odb


# A patch's corners from the wire's raw data, since the decoder returns none here
def rect_deltas(wire, index):
    return [wire.getData(index + offset) for offset in range(4)]



# Shapes of a wire, by layer and box
def wire_shapes(wire):
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                layer = via.getName()
            else:
                layer = shape.getTechLayer().getName()
            shapes.append((layer, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    # The path iterator leaves out the patches
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    points = {}
    point = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.POINT:
            point = tuple(decoder.getPoint())
            points[decoder.getJunctionId()] = point
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            point = tuple(decoder.getPoint_ext()[:2])
            points[decoder.getJunctionId()] = point
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            points[decoder.getJunctionId()] = point
        elif opcode in (odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            point = points[decoder.getJunctionValue()]
        elif opcode == odb.dbWireDecoder.RECT:
            x1, y1, x2, y2 = rect_deltas(wire, decoder.getJunctionId())
            shapes.append(("patch " + decoder.getLayer().getName(), point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2))
    return sorted(shapes)
