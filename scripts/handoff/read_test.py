#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import subprocess
import sys

import klayout.db as kdb
import klayout.tl as tl

from lef_shapes import Abstract

SESSION_SECONDS = 1800

# The Liberty views and flat timing of the same top may differ on any port arc by this many ps: the worst
# difference measured on the release views (12.0 ps, SS input setup) plus the 6 ps by which flat hold has been
# seen to move against a block timed alone.
FLAT_BOUND_PS = 18.0
ARC_KINDS = ("input setup", "input hold", "output max", "output min")
# The copies of the block that the top places (read_test_top.tcl), one in each orientation that the block is
# released for, by their DEF names: R0 (N), MY (FN), MX (FS) and R180 (S).
ORIENTATIONS = {"u_bfw0": "N", "u_bfw1": "FN", "u_bfw2": "FS", "u_bfw3": "S"}


def run_session(name, command, env, work, cwd=None):
    """Runs one tool session and returns its verdict lines; a crash or time-out leaves its steps unreported."""
    log = os.path.join(work, f"{name}.log")
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, env={**os.environ, **env}, cwd=cwd, stdout=out,
                                    stderr=subprocess.STDOUT, timeout=SESSION_SECONDS)
        status = f"exit {result.returncode}"
    except subprocess.TimeoutExpired:
        status = f"no end after {SESSION_SECONDS} s"
    except OSError as error:
        status = str(error)
    with open(log) as text:
        output = text.read()
    lines = re.findall(r"^(?:PASS|FAIL) .*$", output, re.M)
    return lines, output, f"{status}, log {log}"


def check_files(handoff):
    manifest = os.path.join(handoff, "manifest.txt")
    if not os.path.exists(manifest):
        return [f"FAIL files: no {manifest}"]
    rows = []
    with open(manifest) as listing:
        for line in listing:
            words = line.split()
            if len(words) >= 3 and re.fullmatch(r"[0-9a-f]{64}", words[2]):
                rows.append(words[:3])
    bad = []
    for name, size, digest in rows:
        path = os.path.join(handoff, name)
        if not os.path.exists(path):
            bad.append(f"{name} missing")
            continue
        sha = hashlib.sha256()
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                sha.update(block)
        if os.path.getsize(path) != int(size) or sha.hexdigest() != digest:
            bad.append(f"{name} differs from the list")
    if not rows:
        return [f"FAIL files: {manifest} lists no file"]
    if bad:
        return [f"FAIL files: {'; '.join(bad[:5])}"]
    return [f"PASS files: {len(rows)} files match their size and sha256 in manifest.txt"]


def on_shape(pin, layer, point):
    spot = kdb.Region(kdb.Box(point, point).enlarged(1))
    return layer in pin["layers"] and not (pin["layers"][layer] & spot).is_empty()


def check_gds(handoff, design, klayout_tech):
    gds = os.path.join(handoff, f"{design}.gds")
    lef = os.path.join(handoff, f"{design}.lef")
    for path in (gds, lef, klayout_tech):
        if not os.path.exists(path):
            return [f"FAIL gds: no {path}"]
    label_layers = {layer: (int(number), int(datatype)) for layer, number, datatype
                    in re.findall(r"'(\w+)\.LABEL : (\d+)/(\d+)'", open(klayout_tech).read())}
    if not label_layers:
        return [f"FAIL gds: no label layers in {klayout_tech}"]
    abstract = Abstract(lef)
    layout = kdb.Layout()
    layout.read(gds)
    cell = layout.cell(design)
    if cell is None:
        return [f"FAIL gds: no cell {design} in {gds}"]
    scale = layout.dbu * abstract.dbu
    size = cell.dbbox()
    problems = []
    if abs(size.width() - abstract.width) > 1e-3 or abs(size.height() - abstract.height) > 1e-3:
        problems.append(f"cell is {size.width():g} x {size.height():g} um, LEF {abstract.width:g} x {abstract.height:g}")

    labels = {}
    for layer, (number, datatype) in label_layers.items():
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        for shape in cell.shapes(index).each(kdb.Shapes.STexts):
            text = shape.text
            point = kdb.Point(round(text.x * scale), round(text.y * scale))
            labels.setdefault(text.string, []).append((layer, point))
    found = 0
    for name, pin in sorted(abstract.pins.items()):
        if any(on_shape(pin, layer, point) for layer, point in labels.get(name, [])):
            found += 1
        elif len(problems) < 8:
            problems.append(f"no label {name} on its LEF shape")
    if problems:
        return [f"FAIL gds: {'; '.join(problems)}"]
    return [f"PASS gds: cell {design} of {size.width():g} x {size.height():g} um, "
            f"{found} pin labels on their LEF pin shapes"]


def check_slice(handoff, design, work):
    displacement = os.path.join(handoff, "displacement.txt")
    script = os.path.join(handoff, "slice", "slice_registers.tcl")
    for path in (displacement, script):
        if not os.path.exists(path):
            return [f"FAIL slice: no {path}"]
    listed = set()
    with open(displacement) as report:
        for line in report:
            words = line.split()
            if len(words) != 2:
                return [f"FAIL slice: cannot read '{line.strip()}' in {displacement}"]
            listed.add(words[1])
    netlist = os.path.join(handoff, f"{design}.v")
    _, output, status = run_session("slice", ["openroad", "-threads", "4", "-no_splash", "-exit", "slice_registers.tcl"],
                                    {"SLICE_NETLIST": netlist}, work, cwd=os.path.dirname(script))
    found = set(re.findall(r"^register (\S+)$", output, re.M))
    count = re.search(r"^registers (\d+)$", output, re.M)
    if not count or int(count.group(1)) != len(found):
        return [f"FAIL slice: no closing count from the register query ({status})"]
    missing = sorted(listed - found)
    extra = sorted(found - listed)
    if missing or extra or not listed:
        return [f"FAIL slice: {len(found)} registers found, {len(listed)} listed, "
                f"missing {' '.join(missing[:3]) or 'none'}, not listed {' '.join(extra[:3]) or 'none'}"]
    return [f"PASS slice: the slice script's query finds all {len(listed)} registers of displacement.txt "
            f"in the hand-off netlist"]


def kit_lefs(handoff):
    """The technology and cell LEFs that the slice folder's settings name, as the tool sessions read them."""
    settings = os.path.join(handoff, "slice", "flow", "settings.tcl")
    script = f"source {{{settings}}}; puts $tech_lef; foreach lef $cell_lefs {{ puts $lef }}"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    return result.stdout.split() if result.returncode == 0 else []


def placed(box, orientation, x, y, width, height):
    """A box of the abstract, in its own coordinates, placed with its lower left corner at x, y in a DEF
    orientation. N keeps it, FN mirrors about the y axis, FS about the x axis, S turns it half round."""
    left, bottom, right, top = box.left, box.bottom, box.right, box.top
    if orientation in ("FN", "S"):
        left, right = width - right, width - left
    if orientation in ("FS", "S"):
        bottom, top = height - top, height - bottom
    return kdb.Box(x + left, y + bottom, x + right, y + top)


def placed_region(region, *placement):
    return kdb.Region([placed(polygon.bbox(), *placement) for polygon in region.each()])


def check_mirror(handoff, design, work, corner):
    """Holds the routed top against the abstract, placed by this function's own hand: the router's pins of each
    copy where the abstract puts them, no routed metal over a copy's obstructions or supply straps, and every net
    reaching its pin's shape."""
    lef = os.path.join(handoff, f"{design}.lef")
    def_file = os.path.join(work, f"top_routed_{corner}.def")
    pins_file = os.path.join(work, f"route_pins_{corner}.txt")
    lefs = kit_lefs(handoff)
    for path in [lef, def_file, pins_file] + lefs[:1]:
        if not os.path.exists(path):
            return [f"FAIL mirror: no {path}"]
    abstract = Abstract(lef)
    width, height = abstract.scale(abstract.width), abstract.scale(abstract.height)
    text = open(def_file).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units or int(units.group(1)) != abstract.dbu:
        return [f"FAIL mirror: {def_file} is not in the abstract's {abstract.dbu} units"]
    blocks = {name: (orientation, int(x), int(y)) for name, x, y, orientation in re.findall(
        rf"^\s*- (\S+) {re.escape(design)}\s+\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text, re.M)}
    found = {name: orientation for name, (orientation, _, _) in blocks.items()}
    if found != ORIENTATIONS:
        return [f"FAIL mirror: copies of {design} in {def_file}: "
                f"{', '.join(f'{name} {o}' for name, o in sorted(found.items())) or 'none'}, "
                f"expected {', '.join(f'{name} {o}' for name, o in sorted(ORIENTATIONS.items()))}"]

    # The router's view of the pins, and the nets on them.
    router_pins = {}
    for words in (line.split() for line in open(pins_file)):
        if words[:1] == ["pin"]:
            router_pins[(words[1], words[2])] = (words[3], kdb.Box(*map(int, words[4:8])))

    # Routed metal of the top from the DEF: wires by net, and the vias' metal.
    options = kdb.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs + [lef]
    config.read_lef_with_def = False
    config.net_property_name = "net"
    for flag in ("produce_pins", "produce_obstructions", "produce_blockages", "produce_cell_outlines", "produce_regions",
                 "produce_special_routing", "produce_labels", "produce_pin_names", "produce_lef_pins", "produce_lef_labels"):
        setattr(config, flag, False)
    config.produce_routing = True
    config.produce_via_geometry = True
    layout = kdb.Layout()
    # The reader warns of every DEF purpose left out above; those are not wanted here.
    verbosity = tl.Logger.verbosity
    tl.Logger.set_verbosity(-1)
    try:
        layout.read(def_file, options)
    finally:
        tl.Logger.set_verbosity(verbosity)
    if round(1 / layout.dbu) != abstract.dbu:
        return [f"FAIL mirror: {def_file} read at {layout.dbu} um, not the abstract's units"]
    top = layout.top_cell()
    metal_layers = sorted(layer for layer in set(abstract.obs) | {layer for pin in abstract.pins.values()
                                                                   for layer in pin["layers"]} if re.fullmatch(r"M\d+", layer))
    metal, wires = {}, {}
    for index in layout.layer_indexes():
        layer = layout.get_info(index).name
        if layer not in metal_layers:
            continue
        region = metal.setdefault(layer, kdb.Region())
        for shape in top.shapes(index).each():
            region.insert(shape.polygon)
            wires.setdefault((shape.property("net"), layer), kdb.Region()).insert(shape.polygon)
        for inst in top.each_inst():
            if layout.cell(inst.cell_index).name.startswith("VIA"):
                region.insert(kdb.Region(layout.cell(inst.cell_index).shapes(index)).transformed(inst.cplx_trans))

    problems, notes = [], []
    supplies = [name for name, pin in abstract.pins.items() if pin["use"] in ("POWER", "GROUND")]
    for name, (orientation, x, y) in sorted(blocks.items()):
        placement = (orientation, x, y, width, height)
        moved, unreached, reached, over_obs, over_straps = [], [], 0, 0, 0
        for pin_name, pin in abstract.pins.items():
            if pin_name in supplies:
                continue
            (layer, region), = pin["layers"].items()
            expected = placed_region(region, *placement)
            net, box = router_pins.get((name, pin_name), (None, None))
            if box is None or expected.bbox() != box:
                moved.append(pin_name)
                continue
            if net not in (None, "-"):
                if (wires.get((net, layer), kdb.Region()) & expected.sized(1)).is_empty():
                    unreached.append(pin_name)
                else:
                    reached += 1
        obs_shapes = strap_shapes = 0
        for layer in metal_layers:
            routed = metal.get(layer, kdb.Region())
            obstruction = placed_region(abstract.obs.get(layer, kdb.Region()), *placement)
            straps = kdb.Region()
            for supply in supplies:
                straps += placed_region(abstract.pins[supply]["layers"].get(layer, kdb.Region()), *placement)
            obs_shapes += obstruction.count()
            strap_shapes += straps.count()
            over_obs += routed.overlapping(obstruction).count()
            over_straps += routed.overlapping(straps).count()
        if moved:
            problems.append(f"{name} {orientation}: {len(moved)} pins not where the abstract puts them ({' '.join(moved[:3])})")
        if unreached:
            problems.append(f"{name} {orientation}: {len(unreached)} nets miss their pin ({' '.join(unreached[:3])})")
        if over_obs or over_straps:
            problems.append(f"{name} {orientation}: {over_obs} routed shapes over obstructions, {over_straps} over straps")
        notes.append(f"{name} {orientation} with {len(abstract.pins) - len(supplies) - len(moved)} pins in place, "
                     f"{reached} nets on their pins, metal clear of {obs_shapes} obstruction and {strap_shapes} strap shapes")
    if problems:
        return [f"FAIL mirror: {'; '.join(problems)}"]
    return [f"PASS mirror: {'; '.join(notes)}"]


def read_arcs(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        for line in table:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            rows[(row["register"], row["instance"], row["port"], row["kind"])] = row
    return rows


def compare_flat(work, corner, bound=FLAT_BOUND_PS):
    """Each port arc's slack in flat timing against the same arc through the Liberty view, in the same top. Returns
    the verdict and the table's rows: the worst absolute difference must stay within the bound, and an arc of the
    view that either session misses in any copy, or found without a path or on other clocks, fails."""
    files = {side: os.path.join(work, f"arcs_{side}_{corner}.tsv") for side in ("liberty", "flat")}
    files["view"] = os.path.join(work, f"view_arcs_{corner}.txt")
    missing = [path for path in files.values() if not os.path.exists(path)]
    if missing:
        return f"FAIL compare {corner}: no {' '.join(missing)}", []
    liberty, flat = read_arcs(files["liberty"]), read_arcs(files["flat"])
    unmatched, rows = [], []
    # Every arc of the view, in each copy, must be among those timed.
    view_arcs = set()
    for words in (line.split() for line in open(files["view"])):
        kinds = [f"input {words[2]}"] if words[1] == "input" else ["output max", "output min"]
        view_arcs.update((words[0], kind) for kind in kinds)
    copies = sorted({key[1] for key in set(liberty) | set(flat)})
    timed = {(key[1], key[2], key[3]) for key in set(liberty) & set(flat)}
    if copies != sorted(ORIENTATIONS) or not view_arcs:
        return (f"FAIL compare {corner}: arcs of {len(copies)} copies ({' '.join(copies)}), "
                f"{len(view_arcs)} arcs in the view", [])
    for inst in copies:
        for port, kind in sorted(view_arcs):
            if (inst, port, kind) not in timed:
                unmatched.append(f"{inst}/{port} {kind} of the view not timed")
    worst = {kind: None for kind in ARC_KINDS}
    for key in sorted(set(liberty) | set(flat)):
        register, inst, port, kind = key
        one, other = liberty.get(key), flat.get(key)
        if one is None or other is None:
            unmatched.append(f"{inst}/{port} {kind} only {'flat' if one is None else 'Liberty'}")
            continue
        try:
            difference = float(other["slack"]) - float(one["slack"])
        except ValueError:
            unmatched.append(f"{inst}/{port} {kind} without a path")
            continue
        clocks = (one["start_clock"], one["end_clock"])
        if clocks != (other["start_clock"], other["end_clock"]) or "-" in clocks:
            unmatched.append(f"{inst}/{port} {kind} on clocks {'/'.join(clocks)} against "
                             f"{other['start_clock']}/{other['end_clock']}")
            continue
        rows.append([corner, inst, port, kind, register, one["slack"], other["slack"], f"{difference:.2f}",
                     one["end_clock"], other["endpoint"] if kind.startswith("input") else other["startpoint"]])
        if kind in worst and (worst[kind] is None or abs(difference) > abs(worst[kind][0])):
            worst[kind] = (difference, f"{inst}/{port}")
    kinds = [kind for kind in ARC_KINDS if worst[kind] is not None]
    overall = max((abs(worst[kind][0]) for kind in kinds), default=None)
    figures = ", ".join(f"{kind} {worst[kind][0]:+.1f} ({worst[kind][1]})" for kind in kinds)
    if not rows or overall is None:
        return f"FAIL compare {corner}: no arc in both sessions", rows
    detail = (f"{len(rows)} arc checks of {len(copies)} copies matched, flat minus Liberty slack worst {figures}; "
              f"worst {overall:.1f} ps against the bound of {bound:g} ps")
    if unmatched:
        return f"FAIL compare {corner}: {len(unmatched)} arcs unmatched ({'; '.join(unmatched[:3])}); {detail}", rows
    if len(kinds) != len(ARC_KINDS):
        return f"FAIL compare {corner}: no {' or '.join(set(ARC_KINDS) - set(kinds))} arcs; {detail}", rows
    return f"{'PASS' if overall <= bound else 'FAIL'} compare {corner}: {detail}", rows


def main():
    parser = argparse.ArgumentParser(description="Reads the hand-off set into a top with a copy of the block in each "
                                                 "orientation that it is released for.")
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--case", required=True, help="folder with the top's netlist and constraints")
    parser.add_argument("--work", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--klayout-tech", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    here = os.path.dirname(os.path.abspath(__file__))
    handoff = os.path.abspath(args.handoff)
    verdicts = []

    verdicts += check_files(handoff)

    # TOP AND NETLIST
    # Each session prints one verdict a step. A step that a session never reports has failed.
    base = {"READ_HANDOFF": handoff, "READ_CASE": os.path.abspath(args.case), "READ_WORK": os.path.abspath(args.work),
            "READ_COPIES": str(len(ORIENTATIONS))}
    sessions = [
        ("top_SS", ["openroad", "-threads", "4", "-no_splash", "-exit", f"{here}/read_test_top.tcl"],
         {"READ_CORNER": "SS", "READ_ROUTE": "1"}, ["link SS", "place SS", "timing SS", "route SS"]),
        ("top_FF", ["openroad", "-threads", "4", "-no_splash", "-exit", f"{here}/read_test_top.tcl"],
         {"READ_CORNER": "FF", "READ_ROUTE": "0"}, ["link FF", "place FF", "timing FF"]),
        # Flat timing, one corner a session, on the top that the Liberty session of the same corner wrote out.
        ("flat_SS", ["sta", "-threads", "4", "-no_splash", "-exit", f"{here}/read_test_flat.tcl"],
         {"READ_CORNER": "SS"}, ["flat SS"]),
        ("flat_FF", ["sta", "-threads", "4", "-no_splash", "-exit", f"{here}/read_test_flat.tcl"],
         {"READ_CORNER": "FF"}, ["flat FF"]),
        ("netlist_func", ["sta", "-threads", "4", "-no_splash", "-exit", f"{here}/read_test_netlist.tcl"],
         {"READ_MODE": "func", "READ_SPEF_CORNERS": "SS TT FF"}, ["spef SS", "spef TT", "spef FF", "sdc func"]),
        ("netlist_shift", ["sta", "-threads", "4", "-no_splash", "-exit", f"{here}/read_test_netlist.tcl"],
         {"READ_MODE": "shift", "READ_SPEF_CORNERS": ""}, ["sdc shift"]),
    ]
    work = os.path.abspath(args.work)
    for name, command, env, steps in sessions:
        # A session's outputs of an earlier run must not stand in for this one's.
        corner = env.get("READ_CORNER", "")
        for stale in (f"arcs_liberty_{corner}.tsv", f"arcs_flat_{corner}.tsv", f"top_{corner}.spef", f"view_arcs_{corner}.txt",
                      f"top_routed_{corner}.def", f"route_pins_{corner}.txt") if name.startswith("top_") else ():
            if os.path.exists(os.path.join(work, stale)):
                os.remove(os.path.join(work, stale))
        lines, _, status = run_session(name, command, {**base, **env}, args.work)
        verdicts += lines
        for step in steps:
            if not any(re.match(rf"(PASS|FAIL) {re.escape(step)}:", line) for line in lines):
                verdicts.append(f"FAIL {step}: no verdict ({status})")

    # ORIENTED COPIES
    try:
        verdicts += check_mirror(handoff, args.design, work, "SS")
    except Exception as error:
        verdicts.append(f"FAIL mirror: {type(error).__name__}: {error}")

    # FLAT AGAINST LIBERTY
    table = []
    for corner in ("SS", "FF"):
        try:
            verdict, rows = compare_flat(work, corner)
        except Exception as error:
            verdict, rows = f"FAIL compare {corner}: {type(error).__name__}: {error}", []
        verdicts.append(verdict)
        table += rows
    with open(os.path.join(work, "flat_vs_liberty.tsv"), "w") as out:
        out.write("# slack in ps of each port arc of each copy, through the Liberty view and flat, and flat minus "
                  f"Liberty; the read test allows {FLAT_BOUND_PS:g} ps\n")
        out.write("\t".join(["corner", "instance", "port", "kind", "top_register", "liberty", "flat", "difference",
                             "clock", "block_register"]) + "\n")
        for row in table:
            out.write("\t".join(row) + "\n")

    # LAYOUT AND SLICES
    verdicts += check_gds(handoff, args.design, args.klayout_tech)
    verdicts += check_slice(handoff, args.design, args.work)

    for line in verdicts:
        print(line)
    failed = sum(line.startswith("FAIL") for line in verdicts)
    print(f"read test: {len(verdicts) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
