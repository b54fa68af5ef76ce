"""Compares the port figures and abstract of the hand-off views with those of the block's final database."""
import argparse
import hashlib
import os
import sys

EPSILON = 1e-3
KINDS = {
    "setup": "latest input arrival (setup)",
    "hold": "earliest input arrival (hold)",
    "out_max": "clock-to-output, late",
    "out_min": "clock-to-output, early",
}
# A later input arrival, an earlier hold bound or a shorter clock-to-output at the top than in the block is
# optimistic: the chip would pass what the block fails.
OPTIMISTIC_SIGN = {"setup": 1, "hold": -1, "out_max": -1, "out_min": 1}


def read_figures(path):
    figures = {"sdc": [], "ports": {}, "outline": None, "bterms": {}, "lef_obs": [], "lef_pins": [], "lef_size": None,
               "clocks": {}, "register_arrival": {}}
    errors = []
    if not os.path.exists(path):
        return None, [f"missing figure file {path}"]
    for number, line in enumerate(open(path).read().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        key = words[0]
        try:
            if key in ("corner", "side"):
                figures[key] = words[1]
            elif key == "outline":
                values = [float(word) for word in words[1:]]
                figures["outline"] = list(zip(values[0::2], values[1::2]))
            elif key == "bterm":
                figures["bterms"][words[1]] = words[2]
            elif key == "sdc":
                figures["sdc"].append(line[4:].strip())
            elif key == "input":
                figures["ports"][words[1]] = {"direction": "input", "setup": number_or_none(words[2]),
                                              "hold": number_or_none(words[3])}
            elif key == "output":
                figures["ports"][words[1]] = {"direction": "output", "out_max": number_or_none(words[2]),
                                              "out_min": number_or_none(words[3])}
            elif key == "clock":
                figures["clocks"][words[1]] = words[2:]
            elif key == "register_arrival":
                figures["register_arrival"][words[1]] = [float(word) for word in words[2:5]] + [int(words[5])]
            elif key == "lef_size":
                figures["lef_size"] = (float(words[1]), float(words[2]))
            elif key == "lef_obs":
                figures["lef_obs"].append((words[1], *[float(word) for word in words[2:6]]))
            elif key == "lef_pin":
                figures["lef_pins"].append((words[1], words[2], *[float(word) for word in words[3:7]]))
            else:
                raise ValueError(key)
        except (ValueError, IndexError):
            errors.append(f"{path}:{number}: unread line: {line}")
    return figures, errors


def number_or_none(word):
    return None if word == "none" else float(word)


def notch_of(outline):
    xs = sorted({x for x, _ in outline})
    ys = sorted({y for _, y in outline})
    if len(outline) != 6 or len(xs) != 3 or len(ys) != 3:
        return None
    inner = [(x, y) for x, y in outline if xs[0] < x < xs[-1] and ys[0] < y < ys[-1]]
    corners = [(x, y) for x in (xs[0], xs[-1]) for y in (ys[0], ys[-1])]
    free = [corner for corner in corners if corner not in outline]
    if len(inner) != 1 or len(free) != 1:
        return None
    (ix, iy), (fx, fy) = inner[0], free[0]
    return (min(ix, fx), min(iy, fy), max(ix, fx), max(iy, fy))


def overlap_area(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > EPSILON and height > EPSILON else 0.0


def inside(rect, bbox, notch):
    return (rect[0] >= bbox[0] - EPSILON and rect[1] >= bbox[1] - EPSILON and rect[2] <= bbox[2] + EPSILON
            and rect[3] <= bbox[3] + EPSILON and overlap_area(rect, notch) == 0.0)


def on_edge(rect, outline):
    for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]):
        if abs(y0 - y1) < EPSILON and min(abs(rect[1] - y0), abs(rect[3] - y0)) < EPSILON \
                and min(x0, x1) - EPSILON <= rect[0] and rect[2] <= max(x0, x1) + EPSILON:
            return True
        if abs(x0 - x1) < EPSILON and min(abs(rect[0] - x0), abs(rect[2] - x0)) < EPSILON \
                and min(y0, y1) - EPSILON <= rect[1] and rect[3] <= max(y0, y1) + EPSILON:
            return True
    return False


def check_abstract(block, top, corner):
    failures = []
    outline = block["outline"]
    if outline and outline[0] == outline[-1]:
        outline = outline[:-1]
    notch = notch_of(outline) if outline else None
    if notch is None:
        return [f"{corner}: the database's outline is not an L: {outline}"], []
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    bbox = (min(xs), min(ys), max(xs), max(ys))
    area = (bbox[2] - bbox[0]) * (bbox[3] - bbox[1]) - (notch[2] - notch[0]) * (notch[3] - notch[1])
    notes = [f"outline {outline}, notch x {notch[0]:.3f} to {notch[2]:.3f}, y {notch[1]:.3f} to {notch[3]:.3f} um"]

    if top["lef_size"] is None:
        failures.append(f"{corner}: no SIZE read from the abstract")
    elif abs(top["lef_size"][0] - (bbox[2] - bbox[0])) > EPSILON or abs(top["lef_size"][1] - (bbox[3] - bbox[1])) > EPSILON:
        failures.append(f"{corner}: abstract SIZE {top['lef_size']} differs from the die's bounding box")

    layers = {}
    for layer, *rect in top["lef_obs"]:
        layers.setdefault(layer, []).append(rect)
        if not inside(rect, bbox, notch):
            failures.append(f"{corner}: obstruction on {layer} at {rect} lies in the notch or outside the die")
    for layer in [f"M{index}" for index in range(1, 10)]:
        rects = layers.get(layer, [])
        covered = sum((rect[2] - rect[0]) * (rect[3] - rect[1]) for rect in rects)
        overlaps = sum(overlap_area(a, b) for index, a in enumerate(rects) for b in rects[index + 1:])
        if overlaps > EPSILON or abs(covered - area) > 1e-6 * area + EPSILON:
            failures.append(f"{corner}: {layer} obstructions cover {covered:.1f} um2 with {overlaps:.1f} um2 of overlap, "
                            f"the L-shaped outline {area:.1f} um2")
    notes.append(f"obstructions on {len(layers)} layers, {len(top['lef_obs'])} boxes, "
                 f"each routing layer covering the {area:.1f} um2 of the L-shaped outline")

    pins = {}
    for name, layer, *rect in top["lef_pins"]:
        pins.setdefault(name, []).append((layer, rect))
        if not inside(rect, bbox, notch):
            failures.append(f"{corner}: pin {name} on {layer} at {rect} lies in the notch or outside the die")
        elif block["bterms"].get(name) not in ("POWER", "GROUND") and not on_edge(rect, outline):
            failures.append(f"{corner}: pin {name} on {layer} at {rect} is not on the outline's edge")
    if set(pins) != set(block["bterms"]):
        failures.append(f"{corner}: abstract pins differ from the database's ports: "
                        f"only in the abstract {sorted(set(pins) - set(block['bterms']))[:5]}, "
                        f"only in the database {sorted(set(block['bterms']) - set(pins))[:5]}")
    notes.append(f"{len(pins)} pins, as in the database")
    return failures, notes


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def expected_views(args):
    names = [f"{args.design}{suffix}" for suffix in (".gds", ".lef", ".v")]
    for corner in args.corners:
        names += [f"{args.design}_{corner}.lib", f"{args.design}_{corner}_early.lib", f"{args.design}_{corner}.spef"]
    names += [f"{args.design}_{mode}.sdc" for mode in args.modes]
    names.append("rtl/files.txt")
    if not os.path.exists(args.rtl_list):
        return names, [f"missing list of the reference RTL: {args.rtl_list}"]
    names += [f"rtl/{line.strip()}" for line in open(args.rtl_list) if line.strip()]
    files_txt = os.path.join(args.views, "rtl", "files.txt")
    if os.path.exists(files_txt):
        names += [f"rtl/{line.strip()}" for line in open(files_txt) if line.strip()]
    return sorted(set(names)), []


def check_views(args):
    names, failures = expected_views(args)
    manifest = {}
    path = os.path.join(args.views, "manifest.txt")
    if not os.path.exists(path):
        failures.append(f"missing view: manifest.txt in {args.views}")
    else:
        for number, line in enumerate(open(path).read().splitlines(), 1):
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 3 or len(words[0]) != 64 or not words[1].isdigit():
                failures.append(f"{path}:{number}: unread line: {line}")
                continue
            manifest[words[2]] = (words[0], int(words[1]))
    for name in names:
        view = os.path.join(args.views, name)
        if not os.path.exists(view):
            failures.append(f"missing view: {name}")
        elif os.path.getsize(view) == 0:
            failures.append(f"empty view: {name}")
        elif name not in manifest:
            failures.append(f"view not in the manifest: {name}")
        elif sha256(view) != manifest[name][0] or os.path.getsize(view) != manifest[name][1]:
            failures.append(f"view differs from its manifest entry: {name}")
    for name in sorted(set(manifest) - set(names)):
        failures.append(f"manifest lists a view that is not expected: {name}")
    return failures, [f"views of revision {args.revision}: {len(names)} expected, {len(manifest)} in the manifest"]


def compare(block, top, corner, tolerance):
    failures = []
    rows = []
    unconstrained = []
    block_sdc = sorted(block["sdc"])
    top_sdc = sorted(top["sdc"])
    if block_sdc != top_sdc:
        only_block = [line for line in block_sdc if line not in top_sdc]
        only_top = [line for line in top_sdc if line not in block_sdc]
        failures.append(f"{corner}: port constraints differ: {len(only_block)} lines only in the block's, "
                        f"{len(only_top)} only in the top's; first {(only_block + only_top)[:3]}")
    if not block_sdc:
        failures.append(f"{corner}: no port constraints read")
    if block["clocks"] != top["clocks"]:
        failures.append(f"{corner}: clocks differ: block {block['clocks']}, top {top['clocks']}")

    if set(block["ports"]) != set(top["ports"]):
        failures.append(f"{corner}: ports differ: only in the block {sorted(set(block['ports']) - set(top['ports']))[:5]}, "
                        f"only at the top {sorted(set(top['ports']) - set(block['ports']))[:5]}")
    for port in sorted(set(block["ports"]) & set(top["ports"])):
        ours, theirs = block["ports"][port], top["ports"][port]
        if ours["direction"] != theirs["direction"]:
            failures.append(f"{corner}: {port} is an {ours['direction']} in the block and an {theirs['direction']} at the top")
            continue
        kinds = ("setup", "hold") if ours["direction"] == "input" else ("out_max", "out_min")
        if all(ours[kind] is None and theirs[kind] is None for kind in kinds):
            unconstrained.append(port)
            continue
        for kind in kinds:
            if ours[kind] is None and theirs[kind] is None:
                rows.append((corner, port, kind, None, None, None))
                continue
            if ours[kind] is None or theirs[kind] is None:
                side = "top" if theirs[kind] is None else "block"
                failures.append(f"{corner}: missing figure: {KINDS[kind]} of {port} at the {side}")
                rows.append((corner, port, kind, ours[kind], theirs[kind], None))
                continue
            difference = theirs[kind] - ours[kind]
            rows.append((corner, port, kind, ours[kind], theirs[kind], difference))
            if abs(difference) > tolerance:
                direction = "optimistic" if difference * OPTIMISTIC_SIGN[kind] > 0 else "pessimistic"
                failures.append(f"{corner}: {KINDS[kind]} of {port} differs by {difference:+.2f} ps ({direction}), "
                                f"block {ours[kind]:.2f}, top {theirs[kind]:.2f}")
    if not rows:
        failures.append(f"{corner}: no port figures compared")
    return failures, rows, unconstrained


def summary(rows, corners):
    lines = ["| corner | figure | ports | block range (ps) | largest difference (ps) | at port |",
             "|---|---|---|---|---|---|"]
    for corner in corners:
        for kind in KINDS:
            found = [row for row in rows if row[0] == corner and row[2] == kind and row[5] is not None]
            if not found:
                lines.append(f"| {corner} | {KINDS[kind]} | 0 | | | |")
                continue
            worst = max(found, key=lambda row: abs(row[5]))
            low = min(row[3] for row in found)
            high = max(row[3] for row in found)
            lines.append(f"| {corner} | {KINDS[kind]} | {len(found)} | {low:.1f} to {high:.1f} | {worst[5]:+.2f} | {worst[1]} |")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--revision", required=True)
    parser.add_argument("--design", default="beam_search_decoder")
    parser.add_argument("--views", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--rtl-list", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    failures, notes = check_views(args)
    rows = []
    for corner in args.corners:
        block, errors = read_figures(os.path.join(args.block, f"block_{corner}.txt"))
        failures += errors
        top, errors = read_figures(os.path.join(args.top, f"top_{corner}.txt"))
        failures += errors
        if block is None or top is None:
            continue
        if block.get("side") != "block" or top.get("side") != "top" or block.get("corner") != corner or top.get("corner") != corner:
            failures.append(f"{corner}: figure files are for another side or corner")
            continue
        found, abstract_notes = check_abstract(block, top, corner)
        failures += found
        if corner == args.corners[0]:
            notes += abstract_notes
        found, corner_rows, unconstrained = compare(block, top, corner, args.tolerance_ps)
        failures += found
        rows += corner_rows
        compared = [row for row in corner_rows if row[5] is not None]
        neither = [f"{row[1]} ({row[2]})" for row in corner_rows if row[3] is None and row[4] is None]
        notes.append(f"{corner}: {len(compared)} figures compared; no path at either side from or to "
                     f"{len(unconstrained)} ports: {' '.join(unconstrained)}")
        if neither:
            notes.append(f"{corner}: no path at either side for {len(neither)} figures: {' '.join(neither)}")
        for clock, (low, mean, high, count) in sorted(block["register_arrival"].items()):
            notes.append(f"{corner}: {clock} arrives at the block's {count} registers from {low:.1f} to {high:.1f} ps, "
                         f"mean {mean:.1f} ps")

    lines = [f"Hand-off check of revision {args.revision}: views against the manifest, and port timing of the abstract "
             f"and Liberty under a chip-side top against the block's final database",
             f"tolerance {args.tolerance_ps:.1f} ps on every figure", ""]
    lines += notes + [""] + summary(rows, args.corners) + [""]
    lines += [f"FAIL: {failure}" for failure in failures]
    lines += ["", "corner port figure block_ps top_ps difference_ps"]
    for corner, port, kind, ours, theirs, difference in rows:
        lines.append(f"{corner} {port} {kind} {'none' if ours is None else f'{ours:.2f}'} "
                     f"{'none' if theirs is None else f'{theirs:.2f}'} {'none' if difference is None else f'{difference:+.2f}'}")
    compared = sum(1 for row in rows if row[5] is not None)
    verdict = f"FAIL: hand-off check, {len(failures)} failures" if failures else \
        f"PASS: hand-off check, {compared} figures within {args.tolerance_ps:.1f} ps"
    lines += ["", verdict]
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")

    print("\n".join(notes + [""] + summary(rows, args.corners) + [""]))
    for failure in failures[:40]:
        print(f"FAIL: {failure}")
    if len(failures) > 40:
        print(f"... {len(failures) - 40} more in {args.report}")
    print(verdict)
    return 1 if failures else 0


sys.exit(main())
