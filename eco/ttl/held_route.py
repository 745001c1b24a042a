# The ECO's held route: routes the named nets again with every other net's
# wires held, in a scratch session of its own, and writes their new wires as
# wire opcodes for the ECO's stages to put into their database
# (flow/router_markers.tcl, route_held, which eco/ttl/held.tcl points here).
#
# It is the release flow's held route (flow/held_route.py) with one change:
# each held net keeps its patches. The release's form turns a held net's
# segments and vias into fixed boxes by the wire's path iterator, which
# passes over the router's patches (the wire's RECT opcodes, mostly
# minimum-area and via-enclosure patches): on run r17's swap database, 55,805
# nets carry patches, and for the first 3,000 of them the iterator gave
# exactly their segments and vias, none of their 6,939 patches. The routed
# nets were then laid beside wires that were shorter than in the database,
# and the checker over the die found 2,782 markers where the scratch router
# had counted none (design review, T10). Here each patch becomes a fixed box
# too, at the last point of its path plus its four offsets, on the layer
# that the decoder gives.
#
# The session reads the database as DEF (the stage writes it), and nothing of
# it is written back but the named nets' wires.
#
# Run as: openroad -python -no_init -no_splash -exit held_route.py
#   PLATFORM DEF NETS OUT THREADS SIGNAL_LAYERS CLOCK_LAYERS ADJUSTMENTS PASSES
# NETS holds one net name a line; ADJUSTMENTS is "layers value ..." as the
# route stage sets them. Any failure exits with a message and status 1.
import os
import sys
import time

import odb
from openroad import Design, Tech


def fail(message):
    print("FLOW ERROR: held route: " + message, file=sys.stderr, flush=True)
    sys.exit(1)


def wire_patches(net, wire):
    """The patches of a wire as (layer, (x1, y1, x2, y2)) in database units.
    A patch is stored as its four offsets from the last point of its path
    (WOP_RECT, 14, and three WOP_OPERAND, 11, as the writer below reads
    them), on the path's layer at that opcode."""
    op = odb.dbWireDecoder
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    points = {}
    point = None
    found = []
    while True:
        code = decoder.next()
        if code == op.END_DECODE:
            break
        jid = decoder.getJunctionId()
        if code in (op.PATH, op.SHORT, op.VWIRE):
            point = None
        elif code == op.JUNCTION:
            point = points.get(decoder.getJunctionValue())
        elif code == op.POINT:
            point = tuple(decoder.getPoint())
            points[jid] = point
        elif code == op.POINT_EXT:
            point = tuple(decoder.getPoint_ext()[:2])
            points[jid] = point
        elif code in (op.VIA, op.TECH_VIA):
            points[jid] = point
        elif code == op.RECT:
            codes = [wire.getOpcode(jid + k) & 31 for k in range(4)] if jid + 3 < wire.length() else []
            if codes != [14, 11, 11, 11]:
                fail("held net %s: the patch at opcode %d is not stored as expected (%s)"
                     % (net.getName(), jid, codes))
            if point is None or decoder.getLayer() is None:
                fail("held net %s: the patch at opcode %d has no point or layer before it"
                     % (net.getName(), jid))
            x1, y1, x2, y2 = (wire.getData(jid + k) for k in range(4))
            found.append((decoder.getLayer(), (point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2)))
    return found


def main():
    if len(sys.argv) != 10:
        fail("usage: PLATFORM DEF NETS OUT THREADS SIGNAL_LAYERS CLOCK_LAYERS ADJUSTMENTS PASSES")
    platform, def_file, net_file, out, threads, signal, clock, adjustments, passes = sys.argv[1:]
    start = time.time()
    tech = Tech()
    tech.readLef(platform + "/lef/asap7_tech_1x_201209.lef")
    for vt in "LR":
        tech.readLef(platform + "/lef/asap7sc7p5t_28_%s_1x_220121a.lef" % vt)
    for name in ["fakeram_256x64", "fakeram_256x128", "fakeram7_2048x39"]:
        tech.readLef(platform + "/lef/%s.lef" % name)
    design = Design(tech)
    design.readDef(def_file)
    block = design.getBlock()
    if block is None:
        fail("no block in " + def_file)
    with open(net_file) as f:
        names = f.read().split()
    if not names:
        fail("no net named in " + net_file)
    targets = set(names)
    for name in sorted(targets):
        net = block.findNet(name)
        if net is None:
            fail("net %s is not in %s" % (name, def_file))
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            fail("net %s is a supply or special net" % name)

    # every other routed net becomes special, its shapes fixed boxes
    held = 0
    boxes = 0
    patches = 0
    for net in block.getNets():
        wire = net.getWire()
        if net.getName() in targets:
            if wire is not None:
                odb.dbWire_destroy(wire)
            continue
        if net.isSpecial() or wire is None:
            continue
        swire = odb.dbSWire_create(net, "ROUTED")
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                box = shape.shape
                if box.isVia():
                    via = box.getTechVia()
                    if via is None:
                        via = box.getVia()
                    if via is None:
                        fail("net %s has a via shape without a via" % net.getName())
                    odb.dbSBox_create(swire, via, shape.point.getX(), shape.point.getY(), "NONE")
                else:
                    odb.dbSBox_create(swire, box.getTechLayer(), box.xMin(), box.yMin(),
                                      box.xMax(), box.yMax(), "NONE")
                boxes += 1
        for layer, box in wire_patches(net, wire):
            odb.dbSBox_create(swire, layer, *box, "NONE")
            boxes += 1
            patches += 1
        odb.dbWire_destroy(wire)
        net.setSpecial()
        held += 1
    print("held route: %d nets held as %d fixed boxes, %d of them patches, %d to route, %.0f s"
          % (held, boxes, patches, len(targets), time.time() - start), flush=True)

    tcl = design.evalTclString
    tcl("set_thread_count %d" % int(threads))
    tcl("set_routing_layers -signal %s -clock %s" % (signal, clock))
    values = adjustments.split()
    if len(values) % 2:
        fail("adjustments are not pairs: " + adjustments)
    for layers, value in zip(values[0::2], values[1::2]):
        tcl("set_global_routing_layer_adjustment %s %s" % (layers, value))
    tcl("global_route -allow_congestion")
    tcl("detailed_route -output_drc %s.drc.rpt -droute_end_iter %d -verbose 1" % (out, int(passes)))
    drvs = int(tcl("detailed_route_num_drvs"))
    print("held route: detailed router left %d markers, %.0f s" % (drvs, time.time() - start), flush=True)

    # the wires as opcodes; the finish stage refuses any opcode not listed here
    op = odb.dbWireDecoder
    with open(out + ".new", "w") as f:
        f.write("drvs %d\n" % drvs)
        for name in sorted(targets):
            net = block.findNet(name)
            wire = net.getWire()
            if wire is None:
                fail("net %s has no wire after routing" % name)
            f.write("net %s\n" % name)
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while True:
                code = decoder.next()
                if code == op.END_DECODE:
                    break
                jid = decoder.getJunctionId()
                if code == op.PATH:
                    f.write("path %s %s\n" % (decoder.getLayer().getName(), decoder.getWireType()))
                elif code == op.JUNCTION:
                    f.write("junction %d %s %s\n" % (decoder.getJunctionValue(), decoder.getLayer().getName(),
                                                     decoder.getWireType()))
                elif code == op.RULE:
                    # the decoder gives the rule of one layer; the database
                    # stores the whole non-default rule by its name. The
                    # release's held route wrote the layer rule's own object
                    # name here, which no database holds (run r18, the first
                    # clock net rerouted)
                    f.write("rule %s\n" % decoder.getRule().getNonDefaultRule().getName())
                elif code == op.POINT:
                    f.write("point %d %d %d\n" % (jid, *decoder.getPoint()))
                elif code == op.POINT_EXT:
                    f.write("point_ext %d %d %d %d\n" % (jid, *decoder.getPoint_ext()))
                elif code == op.TECH_VIA:
                    f.write("tech_via %d %s\n" % (jid, decoder.getTechVia().getName()))
                elif code == op.VIA:
                    f.write("via %d %s\n" % (jid, decoder.getVia().getName()))
                elif code == op.RECT:
                    # the decoder's getRect has no Python form: the patch's four
                    # offsets are read from the wire's opcode (WOP_RECT, 14)
                    # and its three operands (WOP_OPERAND, 11)
                    codes = [wire.getOpcode(jid + k) & 31 for k in range(4)] if jid + 3 < wire.length() else []
                    if codes != [14, 11, 11, 11]:
                        fail("net %s: the patch at opcode %d is not stored as expected (%s)" % (name, jid, codes))
                    f.write("rect %d %d %d %d\n" % tuple(wire.getData(jid + k) for k in range(4)))
                elif code == op.ITERM:
                    iterm = decoder.getITerm()
                    f.write("iterm %s %s\n" % (iterm.getInst().getName(), iterm.getMTerm().getName()))
                elif code == op.BTERM:
                    f.write("bterm %s\n" % decoder.getBTerm().getName())
                else:
                    fail("net %s has wire opcode %d, which the finish stage does not take" % (name, code))
            f.write("end\n")
    os.replace(out + ".new", out)
    print("held route: wrote %s, %.0f s" % (out, time.time() - start), flush=True)


main()
