# Routed wire shapes


def wire_boxes(odb, wire):
    # Segments and via boxes of a routed wire, with their layers
    boxes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                origin = via.getBBox()
                dx, dy = shape.xMin() - origin.xMin(), shape.yMin() - origin.yMin()
                for box in via.getBoxes():
                    boxes.append((box.getTechLayer(), box.xMin() + dx, box.yMin() + dy, box.xMax() + dx, box.yMax() + dy))
            else:
                boxes.append((shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return boxes
