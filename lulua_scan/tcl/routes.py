import json
import os
import sys
from collections import defaultdict

import odb
import openroad

Decoder = odb.dbWireDecoder
SUPPLY = ("POWER", "GROUND")


class InputFault(Exception):
    pass


def distance_to_box(x, y, box):
    x0, y0, x1, y1 = box
    return max(x0 - x, 0, x - x1) + max(y0 - y, 0, y - y1)


def clamp(value, low, high):
    return max(low, min(high, value))


def nearest_on_segment(segment, box):
    """Point of an axis-parallel segment nearest to a box, and its distance."""
    (ax, ay), (bx, by) = segment["from"], segment["to"]
    x0, y0, x1, y1 = box
    centre_x, centre_y = (x0 + x1) // 2, (y0 + y1) // 2
    low_x, high_x = min(ax, bx), max(ax, bx)
    low_y, high_y = min(ay, by), max(ay, by)
    if low_x <= x1 and x0 <= high_x:
        x = clamp(centre_x, max(low_x, x0), min(high_x, x1))
    else:
        x = high_x if high_x < x0 else low_x
    if low_y <= y1 and y0 <= high_y:
        y = clamp(centre_y, max(low_y, y0), min(high_y, y1))
    else:
        y = high_y if high_y < y0 else low_y
    return (x, y), distance_to_box(x, y, box)


def decode(net, wire):
    segments, vias, links, patches, terminals = [], [], [], [], []
    junctions = {}
    layer = None
    point = None
    pending_link = None
    decoder = Decoder()
    decoder.begin(wire)

    while True:
        opcode = decoder.next()
        if opcode == Decoder.END_DECODE:
            break

        if opcode == Decoder.PATH:
            layer = decoder.getLayer().getName()
            point = None

        elif opcode == Decoder.JUNCTION:
            layer = decoder.getLayer().getName()
            point = tuple(decoder.getPoint())

        elif opcode in (Decoder.SHORT, Decoder.VWIRE):
            start = junctions.get(decoder.getJunctionValue())
            if start is None:
                raise RuntimeError(f"net {net.getName()}: wire junction {decoder.getJunctionValue()} not decoded")
            layer = decoder.getLayer().getName()
            point = None
            kind = "short" if opcode == Decoder.SHORT else "virtual"
            pending_link = {"kind": kind, "from_layer": start[0], "from": list(start[1:])}

        elif opcode in (Decoder.POINT, Decoder.POINT_EXT):
            coordinates = decoder.getPoint() if opcode == Decoder.POINT else decoder.getPoint_ext()
            new_point = (coordinates[0], coordinates[1])
            if pending_link is not None:
                pending_link.update({"to_layer": layer, "to": list(new_point)})
                links.append(pending_link)
                pending_link = None
            if point is not None and new_point != point:
                length = abs(new_point[0] - point[0]) + abs(new_point[1] - point[1])
                segments.append({"layer": layer, "from": list(point), "to": list(new_point), "length": length})
            point = new_point
            junctions[decoder.getJunctionId()] = (layer, *point)

        elif opcode in (Decoder.VIA, Decoder.TECH_VIA):
            via = decoder.getVia() if opcode == Decoder.VIA else decoder.getTechVia()
            if point is None:
                raise RuntimeError(f"net {net.getName()}: via {via.getName()} without a point")
            vias.append({
                "name": via.getName(),
                "lower": via.getBottomLayer().getName(),
                "upper": via.getTopLayer().getName(),
                "at": list(point),
            })
            layer = decoder.getLayer().getName()
            junctions[decoder.getJunctionId()] = (layer, *point)

        elif opcode == Decoder.RECT:
            # the Python binding cannot return the patch offsets, so only the
            # anchor point is kept
            patches.append({"layer": layer, "at": list(point)})

        elif opcode == Decoder.ITERM:
            iterm = decoder.getITerm()
            terminals.append({"instance": iterm.getInst().getName(), "pin": iterm.getMTerm().getName(), "at": list(point)})

        elif opcode == Decoder.BTERM:
            terminals.append({"port": decoder.getBTerm().getName(), "at": list(point)})

    return segments, vias, links, patches, terminals


def wire_by_layer(segments, vias):
    """Segments and via landings of a wire, grouped by routing layer."""
    by_layer = defaultdict(lambda: ([], []))
    for segment in segments:
        by_layer[segment["layer"]][0].append(segment)
    for via in vias:
        by_layer[via["lower"]][1].append(tuple(via["at"]))
        by_layer[via["upper"]][1].append(tuple(via["at"]))
    return dict(by_layer)


def pin_record(shapes, by_layer):
    """Where a pin meets the wire: the nearest wire point on a layer of the
    pin's own shapes, or on any layer when the wire never reaches those, and
    every wire point that lies on one of its shapes.

    The router may reach one pin at several points and leave the pin metal
    to join the wire pieces, so all those points are kept."""
    x0 = min(box[0] for _, box in shapes)
    y0 = min(box[1] for _, box in shapes)
    x1 = max(box[2] for _, box in shapes)
    y1 = max(box[3] for _, box in shapes)
    record = {
        "layers": sorted({layer for layer, _ in shapes}),
        "location": [(x0 + x1) // 2, (y0 + y1) // 2],
        "attach": None,
        "attach_layer": None,
        "distance": None,
        "on_pin_layer": None,
        "touches": [],
    }
    if not by_layer:
        return record

    same_layer = bool(set(record["layers"]) & set(by_layer))

    best = None
    touches = set()
    for layer, box in shapes:
        centre = ((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)
        candidates = []
        for wire_layer in [layer] if same_layer else list(by_layer):
            if wire_layer not in by_layer:
                continue
            layer_segments, landings = by_layer[wire_layer]
            candidates += [(wire_layer, *nearest_on_segment(segment, box)) for segment in layer_segments]
            candidates += [(wire_layer, spot, distance_to_box(spot[0], spot[1], box)) for spot in landings]
        for wire_layer, spot, distance in candidates:
            if distance == 0 and wire_layer == layer:
                touches.add((wire_layer, *spot))
            key = (distance, abs(spot[0] - centre[0]) + abs(spot[1] - centre[1]))
            if best is None or key < best[0]:
                best = (key, spot, wire_layer)

    if best is not None:
        (distance, _), spot, layer = best
        record.update({"attach": list(spot), "attach_layer": layer, "distance": distance})
    record["on_pin_layer"] = same_layer
    record["touches"] = [{"layer": layer, "at": [x, y]} for layer, x, y in sorted(touches)]
    return record


def box_tuple(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def net_record(net):
    wire = net.getWire()
    segments, vias, links, patches, terminals = ([], [], [], [], [])
    if wire is not None:
        segments, vias, links, patches, terminals = decode(net, wire)

    by_layer = wire_by_layer(segments, vias)
    pins = []
    for iterm in net.getITerms():
        shapes = [(layer.getName(), box_tuple(rect)) for layer, rect in iterm.getGeometries()
                  if layer is not None and layer.getType() == "ROUTING"]
        if not shapes:
            box = iterm.getBBox()
            shapes = [("", box_tuple(box))]
        record = {
            "instance": iterm.getInst().getName(),
            "pin": iterm.getMTerm().getName(),
            "direction": iterm.getIoType().lower(),
            "drives": bool(iterm.isOutputSignal()),
        }
        record.update(pin_record(shapes, by_layer))
        pins.append(record)
    for bterm in net.getBTerms():
        shapes = [(box.getTechLayer().getName(), box_tuple(box))
                  for bpin in bterm.getBPins() for box in bpin.getBoxes()
                  if box.getTechLayer() is not None]
        direction = bterm.getIoType().lower()
        record = {"port": bterm.getName(), "direction": direction, "drives": direction == "input"}
        if shapes:
            record.update(pin_record(shapes, by_layer))
        else:
            record.update({"layers": [], "location": None, "attach": None, "attach_layer": None,
                           "distance": None, "on_pin_layer": None, "touches": []})
        pins.append(record)

    routed = bool(segments or vias)
    return {
        "name": net.getName(),
        "type": net.getSigType(),
        "routed": routed,
        "length": sum(segment["length"] for segment in segments) if routed else None,
        "segments": segments,
        "vias": vias,
        "links": links,
        "patches": patches,
        "terminals": terminals,
        "pins": pins,
    }


def selected_nets(block, names_path):
    if not names_path:
        return [net for net in block.getNets() if net.getSigType() not in SUPPLY]
    nets = []
    with open(names_path, encoding="utf-8") as names:
        for line in names:
            name = line.rstrip("\n")
            if not name:
                continue
            net = block.findNet(name)
            if net is None:
                raise InputFault(f"{os.path.basename(names_path)}: net {name} does not exist")
            nets.append(net)
    return nets


def main():
    output = os.environ["LULUA_OUTPUT_JSON"]
    partial = output + ".partial"
    # the design keeps no reference to its tech, so both are named here
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(os.environ["LULUA_INPUT_DB"])
    block = design.getBlock()
    records = [net_record(net) for net in selected_nets(block, os.environ.get("LULUA_NETS"))]
    facts = {"top": block.getName(), "dbu_per_micron": block.getDbUnitsPerMicron(), "nets": records}
    try:
        with open(partial, "w", encoding="utf-8") as stream:
            json.dump(facts, stream, separators=(",", ":"))
        os.replace(partial, output)
    finally:
        if os.path.exists(partial):
            os.remove(partial)


try:
    main()
except InputFault as fault:
    print(f"lulua-scan error: {fault}", flush=True)
    sys.exit(2)
except Exception as error:
    print(f"lulua-scan error: {type(error).__name__}: {error}", flush=True)
    sys.exit(1)
