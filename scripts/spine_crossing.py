#!/usr/bin/env python3
import argparse
import bisect
import collections
import sys

RESERVED_LAYER = "M7"
RESERVED_EVERY = 3


class DefError(Exception):
    pass


def read_lef_layers(path):
    layers = {}
    block = None
    with open(path) as lef:
        for line in lef:
            words = line.split("#")[0].split()
            if not words:
                continue
            if block is None:
                if words[0] in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") and len(words) > 1:
                    block = (words[0], words[1])
                    if words[0] == "LAYER":
                        layers[words[1]] = {}
                elif words[0] in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                    block = (words[0], words[0])
                continue
            if words[0] == "END" and words[1:2] == [block[1]]:
                block = None
                continue
            if block[0] != "LAYER":
                continue
            layer = layers[block[1]]
            key = words[0].lower()
            if key in ("type", "direction") and key not in layer:
                layer[key] = words[1]
            elif key in ("pitch", "width", "spacing") and key not in layer and len(words) > 1:
                layer[key] = [float(word) for word in words[1:] if word != ";"]
    return {name: layer for name, layer in layers.items() if layer.get("type") == "ROUTING"}


def layer_rules(layers, name, path):
    if name not in layers:
        raise DefError(f"{path}: no routing layer {name}")
    layer = layers[name]
    for field in ("direction", "pitch", "width", "spacing"):
        if field not in layer:
            raise DefError(f"{path}: layer {name} has no {field.upper()}")
    # a pitch of two values is x then y; take the one across the layer's wires
    pitch = layer["pitch"]
    return {"direction": layer["direction"], "pitch": pitch[-1] if layer["direction"] == "HORIZONTAL" else pitch[0],
            "width": layer["width"][0], "spacing": layer["spacing"][0]}


def read_block_sizes(path):
    sizes = {}
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro is not None:
                sizes[macro] = (float(words[1]), float(words[3]))
    if not sizes:
        raise DefError(f"{path}: no macro with a size")
    return sizes


def statements(lines):
    tokens = []
    for line in lines:
        for token in line.split():
            if token == ";":
                yield tokens
                tokens = []
            else:
                tokens.append(token)
    if tokens:
        raise DefError("a statement has no closing ';'")


def parse_wires(tokens, index, special):
    """Wire pieces of one routing option, as (layer, x0, y0, x1, y1, width)."""
    pieces = []
    layer = None
    width = 0
    previous = None
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            if not (special and tokens[index + 1] in ("SHAPE", "MASK", "STYLE")):
                break
            index += 3
        elif token == "NEW" or layer is None:
            if token == "NEW":
                index += 1
            layer = tokens[index]
            index += 1
            previous = None
            if special:
                width = int(tokens[index])
                index += 1
        elif token == "TAPER":
            index += 1
        elif token in ("TAPERRULE", "MASK", "STYLE", "DO", "BY"):
            index += 2
        elif token == "STEP":
            index += 3
        elif token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) not in (2, 3) or (previous is None and "*" in values[:2]):
                raise DefError(f"a point ( {' '.join(values)} )")
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            if previous is not None:
                pieces.append((layer, previous[0], previous[1], x, y, width))
            previous = (x, y)
            index = close + 1
        elif token == "RECT":
            if previous is None or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                raise DefError("a RECT without its point")
            dx0, dy0, dx1, dy1 = (int(value) for value in tokens[index + 2:index + 6])
            x, y = previous
            pieces.append((layer, x + dx0, y + dy0, x + dx1, y + dy1, -1))
            index += 7
        elif token == "VIRTUAL" or token[0].isdigit() or token[0] == "-":
            raise DefError(f"unexpected {token} in a wire")
        else:
            # a via; the wire must not go on past it, since its next layer is not known here
            if index + 1 < len(tokens) and tokens[index + 1] == "(":
                raise DefError(f"a wire goes on past via {token}")
            index += 1
    return pieces, index


def read_def(path):
    design = {"tracks": collections.defaultdict(set), "components": [], "nets": {}, "special": []}
    with open(path) as def_file:
        lines = iter(def_file)
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = (int(words[2]), int(words[3]), int(words[6]), int(words[7]))
            elif words[0] == "TRACKS":
                start, count, step = int(words[2]), int(words[4]), int(words[6])
                layer = words[words.index("LAYER") + 1]
                design["tracks"][(layer, words[1])].update(range(start, start + count * step, step))
            elif words[0] == "COMPONENTS":
                for statement in statements(section(lines, "COMPONENTS")):
                    if "FIXED" in statement or "PLACED" in statement:
                        at = statement.index("FIXED" if "FIXED" in statement else "PLACED")
                        design["components"].append((statement[1], statement[2], int(statement[at + 2]),
                                                     int(statement[at + 3]), statement[at + 5]))
            elif words[0] == "SPECIALNETS":
                for statement in statements(section(lines, "SPECIALNETS")):
                    read_net(statement, design["special"], True)
            elif words[0] == "NETS":
                for statement in statements(section(lines, "NETS")):
                    pieces = []
                    use = read_net(statement, pieces, False)
                    if use not in ("POWER", "GROUND"):
                        design["nets"][statement[1]] = pieces
    for key in ("units", "die"):
        if key not in design:
            raise DefError(f"{path}: no {key.upper()}")
    if not design["nets"] or not design["special"] or not design["tracks"]:
        raise DefError(f"{path}: no NETS, SPECIALNETS or TRACKS")
    return design


def section(lines, name):
    for line in lines:
        if line.split()[:2] == ["END", name]:
            return
        yield line
    raise DefError(f"{name} has no END")


def read_net(tokens, pieces, special):
    if tokens[0] != "-":
        raise DefError(f"a net statement begins with {tokens[0]}")
    index = 2
    use = None
    while index < len(tokens) and tokens[index] != "+":
        if tokens[index] == "(":
            index = tokens.index(")", index) + 1
        else:
            raise DefError(f"net {tokens[1]}: unexpected {tokens[index]}")
    while index < len(tokens):
        keyword = tokens[index + 1]
        if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            found, index = parse_wires(tokens, index + 2, special)
            pieces.extend(found)
        elif keyword == "USE":
            use = tokens[index + 2]
            index += 3
        elif keyword in ("SOURCE", "WEIGHT", "NONDEFAULTRULE", "SHIELDNET", "ORIGINAL", "PATTERN"):
            index += 3
        else:
            raise DefError(f"net {tokens[1]}: unexpected + {keyword}")
    return use


def outline(component, sizes, units):
    name, macro, x, y, orient = component
    width, height = (round(value * units) for value in sizes[macro])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return name, x, y, x + width, y + height


def merged(intervals):
    result = []
    for low, high in sorted(intervals):
        if result and low <= result[-1][1]:
            result[-1][1] = max(result[-1][1], high)
        else:
            result.append([low, high])
    return result


class Cut:
    """Nets crossing a line along one axis, with a band on the other."""

    def __init__(self, nets, along, band):
        # along: 0 for a vertical cut (wires cross it in x), 1 for a horizontal one
        low, high = band
        per_layer = collections.defaultdict(list)
        per_net = []
        for pieces in nets.values():
            by_layer = collections.defaultdict(list)
            for layer, x0, y0, x1, y1, _ in pieces:
                span = sorted((x0, x1) if along == 0 else (y0, y1))
                across = sorted((y0, y1) if along == 0 else (x0, x1))
                if span[0] < span[1] and across[1] >= low and across[0] <= high:
                    by_layer[layer].append(span)
            for layer, spans in by_layer.items():
                per_layer[layer].extend(merged(spans))
            per_net.extend(merged([span for spans in by_layer.values() for span in spans]))
        self.layers = {layer: self.index(spans) for layer, spans in per_layer.items()}
        self.total = self.index(per_net)

    @staticmethod
    def index(spans):
        return sorted(span[0] for span in spans), sorted(span[1] for span in spans)

    @staticmethod
    def count(index, position):
        lows, highs = index
        return bisect.bisect_left(lows, position) - bisect.bisect_right(highs, position)

    def nets(self, layer, position):
        return self.count(self.layers[layer], position) if layer in self.layers else 0

    def all_nets(self, position):
        return self.count(self.total, position)


def free_tracks(design, layers, layer, along, position, band):
    """Tracks of the layer's own direction that cross the cut inside the band,
    less reserved ones and those that a supply shape at the cut takes."""
    info = layers[layer]
    crossing = "HORIZONTAL" if along == 0 else "VERTICAL"
    if info["direction"] != crossing:
        return None
    axis = "Y" if along == 0 else "X"
    units = design["units"]
    grid = design["tracks"].get((layer, axis), set())
    tracks = sorted(track for track in grid if band[0] <= track <= band[1])
    if layer == RESERVED_LAYER and grid:
        pitch = round(info["pitch"] * units)
        first = min(grid)
        tracks = [track for track in tracks if (track - first) // pitch % RESERVED_EVERY != RESERVED_EVERY - 1]
    keep = (info["width"] / 2 + info["spacing"]) * units
    taken = set()
    for shape_layer, x0, y0, x1, y1, width in design["special"]:
        if shape_layer != layer:
            continue
        span = sorted((x0, x1) if along == 0 else (y0, y1))
        centre = (y0 + y1) / 2 if along == 0 else (x0 + x1) / 2
        if span[0] == span[1] or not span[0] <= position <= span[1] or (y0 != y1 if along == 0 else x0 != x1):
            continue
        reach = width / 2 + keep
        start = bisect.bisect_right(tracks, centre - reach)
        end = bisect.bisect_left(tracks, centre + reach)
        taken.update(tracks[start:end])
    return len(tracks) - len(taken)


def table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [title, "~" * len(title), "", rule, " ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)), rule]
    lines += [" ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines += [rule, ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="signal nets across the spine and the channels of the routed top")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--block-lef", required=True)
    parser.add_argument("--layers", default="M2,M3,M4,M5,M6,M7")
    parser.add_argument("--step", type=float, default=1.0, help="sweep step along the spine, um")
    args = parser.parse_args()

    names = args.layers.split(",")
    try:
        lef_layers = read_lef_layers(args.tech_lef)
        layers = {name: layer_rules(lef_layers, name, args.tech_lef) for name in names}
        sizes = read_block_sizes(args.block_lef)
        design = read_def(args.def_path)
    except (DefError, OSError, ValueError, IndexError) as error:
        sys.exit(f"spine_crossing: {error}")
    units = design["units"]

    # partitions, the spine between the two rows and the channels in each row
    blocks = [outline(component, sizes, units) for component in design["components"] if component[1] in sizes]
    rows = collections.defaultdict(list)
    for block in blocks:
        rows[block[2]].append(block)
    if len(rows) != 2:
        sys.exit(f"spine_crossing: {len(blocks)} partitions in {len(rows)} rows, not two")
    lower, upper = (sorted(rows[y], key=lambda block: block[1]) for y in sorted(rows))
    spine = (max(block[4] for block in lower), min(block[2] for block in upper))
    if spine[1] <= spine[0]:
        sys.exit("spine_crossing: the rows leave no spine between them")
    die = design["die"]

    def um(value):
        return f"{value / units:.3f}"

    def cell(count, tracks):
        return str(count) if tracks is None else f"{count} / {tracks}"

    # vertical cuts across the spine: the lower row's edges and middles, and the busiest of a sweep
    spine_cut = Cut(design["nets"], 0, spine)
    step = round(args.step * units)
    sweep = range(die[0] + step // 2, die[2], step)
    busiest = max(sweep, key=spine_cut.all_nets)
    if spine_cut.all_nets(busiest) == 0:
        sys.exit("spine_crossing: no signal net crosses the spine anywhere")
    places = []
    for name, x0, _, x1, _ in lower:
        places += [(x0, f"{name} west edge"), ((x0 + x1) // 2, f"{name} middle"), (x1, f"{name} east edge")]
    places = [place for place in places if die[0] < place[0] < die[2]]
    places.append((busiest, "busiest cut of the sweep"))
    pair = [name for name in ("M4", "M6") if name in names]
    header = ["x (um)", "place"] + names + ["+".join(pair), "all layers"]
    rows_out = []
    for position, label in sorted(places):
        counts = []
        for name in names:
            counts.append(cell(spine_cut.nets(name, position),
                               free_tracks(design, layers, name, 0, position, spine)))
        pair_nets = sum(spine_cut.nets(name, position) for name in pair)
        pair_tracks = sum(free_tracks(design, layers, name, 0, position, spine) or 0 for name in pair)
        rows_out.append([um(position), label] + counts + [cell(pair_nets, pair_tracks), spine_cut.all_nets(position)])
    print(table(f"Spine cross-section (y = {um(spine[0])} to {um(spine[1])} um)", header, rows_out))

    # horizontal cuts across the channels, at the middle of each row
    rows_out = []
    for row in (lower, upper):
        bottom, top = row[0][2], row[0][4]
        middle = (bottom + top) // 2
        for left, right in zip(row, row[1:]):
            band = (left[3], right[1])
            channel_cut = Cut(design["nets"], 1, band)
            counts = [cell(channel_cut.nets(name, middle), free_tracks(design, layers, name, 1, middle, band))
                      for name in names]
            rows_out.append([f"{left[0]} to {right[0]}", f"{um(band[0])} to {um(band[1])}", um(middle)] + counts
                            + [channel_cut.all_nets(middle)])
    print(table("Channels between partitions", ["channel", "x (um)", "y (um)"] + names + ["all layers"], rows_out))
    print(f"Each layer cell gives the signal nets crossing the cut and, for a layer whose tracks cross it, "
          f"the tracks inside the band less the reserved {RESERVED_LAYER} tracks and those under supply shapes.")


if __name__ == "__main__":
    main()
