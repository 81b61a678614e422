"""Antenna check on a GDS, with the metal, gates and diffusion inside the
cells and SRAMs as drawn.

For each layer of the technology LEF that has an antenna rule, the layout is
connected from diffusion and poly up to that layer only, as it stands while
the layer is etched. On each net of the top cell so connected, a metal's side
area (perimeter times the LEF's THICKNESS) or a cut's area is divided by the
area of the gates (poly over diffusion) on the net, and compared with the
LEF's limit at the area of the source and drain diffusion on the net. A
driver or diode therefore protects a piece of metal only where a layer at or
below it joins them.

usage: check.py GDS TOP TECH_LEF REPORT
LIMIT_SCALE (default 1) scales every limit, to see the check fail.
ANTENNA_LAYERS, a list of layer names, checks those layers alone.
Prints ANTENNA PASS or ANTENNA FAIL last; exits 1 on a failure or on any
input it cannot read.
"""
import re
import sys
import os
import time

import klayout.db as db

# sky130 GDS layers (drawing, and pin where the flow writes pins)
GDS = {
    "diff": [(65, 20)], "poly": [(66, 20)], "licon": [(66, 44)],
    "li1": [(67, 20), (67, 16)], "mcon": [(67, 44)],
    "met1": [(68, 20), (68, 16)], "via": [(68, 44)],
    "met2": [(69, 20), (69, 16)], "via2": [(69, 44)],
    "met3": [(70, 20), (70, 16)], "via3": [(70, 44)],
    "met4": [(71, 20), (71, 16)], "via4": [(71, 44)],
    "met5": [(72, 20), (72, 16)],
}
STACK = ["poly", "licon", "li1", "mcon", "met1", "via", "met2", "via2",
         "met3", "via3", "met4", "via4", "met5"]


def fail(message):
    print(message)
    print("ANTENNA FAIL")
    sys.exit(1)


def read_rules(path):
    """Each layer's antenna rule: (kind, thickness, PWL points)."""
    text = open(path).read()
    rules = {}
    for name, body in re.findall(r"\nLAYER (\S+)\n(.*?)\nEND \1\b", text, re.S):
        side = re.search(r"ANTENNADIFFSIDEAREARATIO PWL \((.*?)\) ;", body)
        area = re.search(r"ANTENNADIFFAREARATIO PWL \((.*?)\) ;", body)
        if re.search(r"ANTENNA(SIDE)?AREARATIO\s+[\d.]", body) or \
           re.search(r"ANTENNACUMDIFF|ANTENNACUM(SIDE)?AREARATIO", body):
            fail(f"{path}: layer {name} has an antenna rule that this check does not model")
        if side and area:
            fail(f"{path}: layer {name} has both a side-area and an area rule")
        match = side or area
        if not match:
            continue
        points = [tuple(map(float, p)) for p in re.findall(r"\(\s*([\d.]+)\s+([\d.]+)\s*\)", match.group(1))]
        if len(points) < 2:
            fail(f"{path}: layer {name}: PWL not parsed")
        thickness = re.search(r"THICKNESS ([\d.]+)", body)
        if side and not thickness:
            fail(f"{path}: layer {name} has a side-area rule and no THICKNESS")
        rules[name] = ("side" if side else "area", float(thickness.group(1)) if side else None, points)
    return rules


def pwl_expression(points):
    """The PWL limit as a KLayout expression in the diffusion area d."""
    expr = str(points[-1][1])
    for (x0, y0), (x1, y1) in reversed(list(zip(points, points[1:]))):
        slope = (y1 - y0) / (x1 - x0) if x1 > x0 else 0.0
        expr = f"(d <= {x1} ? {y0} + {slope} * (d - {x0}) : {expr})"
    return expr


def wire_name(layout, top, layer, polygon):
    """The DEF net name that the flow's GDS writer puts on a top-level wire
    (property 1) touching the polygon, or its location if none has one."""
    names = set()
    target = db.Region(polygon)
    for number, datatype in GDS[layer]:
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        for shape in top.shapes(index).each_touching(polygon.bbox()):
            name = shape.property(1)
            if name is not None and not target.interacting(db.Region(shape.polygon)).is_empty():
                names.add(str(name))
    if names:
        return "/".join(sorted(names))
    box = polygon.bbox()
    return f"(unnamed wire at {box.left * layout.dbu:.3f} {box.bottom * layout.dbu:.3f})"


def main():
    if len(sys.argv) != 5:
        fail(__doc__)
    gds, top_name, tech_lef, report = sys.argv[1:]
    rules = read_rules(tech_lef)
    scale = float(os.environ.get("LIMIT_SCALE", "1"))
    if not rules:
        fail(f"{tech_lef}: no antenna rule found")
    for name in rules:
        if name not in STACK:
            fail(f"{tech_lef}: antenna rule on {name}, which has no GDS layer here")

    start = time.time()
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    if top is None:
        fail(f"{gds}: no cell {top_name}")
    print(f"read {gds} in {time.time() - start:.0f} s")

    lines = []
    total = 0
    layers = [n for n in STACK if n in rules]
    if os.environ.get("ANTENNA_LAYERS"):
        chosen = os.environ["ANTENNA_LAYERS"].split()
        for name in chosen:
            if name not in layers:
                fail(f"ANTENNA_LAYERS names {name}, which has no antenna rule")
        layers = [n for n in layers if n in chosen]
    for layer in layers:
        t0 = time.time()
        if all(layout.find_layer(*gds_layer) is None for gds_layer in GDS[layer]):
            print(f"{layer}: no shapes in the layout, nothing to check")
            continue
        kind, thickness, points = rules[layer]
        l2n = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, top, []))
        regions = {}
        upto = STACK[:STACK.index(layer) + 1]
        for name in ["diff"] + upto:
            parts = [l2n.make_polygon_layer(index, f"{name}_{datatype}")
                     for number, datatype in GDS[name]
                     for index in [layout.find_layer(number, datatype)] if index is not None]
            if not parts:
                fail(f"{gds}: no shapes on {name}, below {layer}")
            region = parts[0]
            if len(parts) > 1:
                region = parts[0] + parts[1]
                l2n.register(region, name)
            regions[name] = region
        gate = regions["diff"] & regions["poly"]
        source_drain = regions["diff"] - regions["poly"]
        l2n.register(gate, "gate")
        l2n.register(source_drain, "sd")
        for name in upto:
            l2n.connect(regions[name])
        for lower, upper in zip(upto, upto[1:]):
            l2n.connect(regions[lower], regions[upper])
        l2n.connect(gate, regions["poly"])
        l2n.connect(source_drain, regions["licon"])
        l2n.extract_netlist()

        measure = f"perimeter * {thickness}" if kind == "side" else "area"
        # every net is written out with its figures, so that an
        # expression that fails (KLayout then only warns) leaves no output
        # and fails the check below instead of passing it
        expression = (
            f"var g = area(gate); var d = area(sd); var m = {measure}; "
            f"var limit = {scale} * {pwl_expression(points)}; "
            f"put('ratio', g > 0 ? m / g : 0); put('limit', limit); put('gate', g); "
            f"put('diff', d); put('metal', m); put('net', net.qname)"
        )
        result = l2n.evaluate_nets(regions[layer], {"gate": gate, "sd": source_drain}, expression)
        nets = {}
        for shape in result.each():
            props = shape.properties()
            if set(props) != {"ratio", "limit", "gate", "diff", "metal", "net"}:
                fail(f"{layer}: a net came out without its figures: {props}")
            entry = nets.setdefault(props["net"], [props, shape.bbox(), shape.dup()])
            entry[1] = entry[1] + shape.bbox()
        if not nets:
            fail(f"{layer}: no net was measured")
        seen = {}
        inside = 0
        for name, (props, box, polygon) in nets.items():
            if props["ratio"] <= props["limit"]:
                continue
            if not name.startswith(top_name + ":"):
                inside += 1
                continue
            seen[name] = (props, box)
        for name, (props, box) in sorted(seen.items(), key=lambda item: -item[1][0]["ratio"] / item[1][0]["limit"]):
            label = wire_name(layout, top, layer, nets[name][2])
            lines.append(f"{label} {layer} ratio {props['ratio']:.2f} limit {props['limit']:.2f} "
                         f"gate {props['gate']:.4f} diff {props['diff']:.4f} "
                         f"at ({box.left * layout.dbu:.3f} {box.bottom * layout.dbu:.3f} "
                         f"{box.right * layout.dbu:.3f} {box.top * layout.dbu:.3f})")
        if os.environ.get("ANTENNA_ALL"):
            with open(f"{report}.{layer}.all", "w") as out:
                for name, (props, box, polygon) in sorted(nets.items()):
                    out.write(f"{name} {props['ratio']:.3f} {props['limit']:.3f} {props['gate']:.4f} {props['diff']:.4f} {props['metal']:.3f}\n")
        print(f"{layer}: {len(nets)} nets, {len(seen)} of the top cell over the limit, "
              f"{inside} inside cells over it and not counted ({time.time() - t0:.0f} s)")
        total += len(seen)

    with open(report, "w") as out:
        out.write("\n".join(lines) + ("\n" if lines else ""))
    for line in lines[:20]:
        print(line)
    print(f"{total} net pieces over an antenna limit, {time.time() - start:.0f} s")
    print("ANTENNA PASS" if total == 0 else "ANTENNA FAIL")
    sys.exit(0 if total == 0 else 1)


if __name__ == "__main__":
    main()
