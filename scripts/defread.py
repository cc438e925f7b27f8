# ============================================================
# defread.py
# Pins, blockages and wires read from a DEF
# ============================================================

import re

NUMBER = r"-?\d+"
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


# ------------------------------------------------------------
# Geometry
# ------------------------------------------------------------

def transform(rect, origin, orient):
    """Pin shape relative to its placement, turned to die coordinates."""
    x1, y1, x2, y2 = rect
    corners = [(x1, y1), (x2, y2)]
    turn = {
        "N": lambda x, y: (x, y),
        "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x),
        "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y),
        "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x),
        "FE": lambda x, y: (-y, -x),
    }[orient]
    moved = [turn(x, y) for x, y in corners]
    xs = [x + origin[0] for x, _ in moved]
    ys = [y + origin[1] for _, y in moved]
    return (min(xs), min(ys), max(xs), max(ys))


def overlaps(a, b):
    """True where two rectangles share area, not only an edge."""
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def keepout(layout, layers):
    """The keep-out boxes: routing blockages on the layers, else placement blockages.

    A DEF written by the flow's last stage keeps only the placement blockage,
    while one written from the database keeps the routing blockages too.
    """
    routing = sorted({rect for kind, rect in layout.blockages if kind in layers})
    if routing:
        return routing
    return sorted({rect for kind, rect in layout.blockages if kind == "PLACEMENT"})


# ------------------------------------------------------------
# Sections
# ------------------------------------------------------------

def sections(path, names):
    """Text of the named sections, and the header lines."""
    found = {name: [] for name in names}
    header = []
    current = None
    with open(path) as handle:
        for line in handle:
            word = line.split(maxsplit=1)[0] if line.strip() else ""
            if current is None:
                if word in names:
                    current = word
                    continue
                if word in ("UNITS", "DIEAREA", "DESIGN"):
                    header.append(line)
            elif word == "END" and line.split()[1:2] == [current]:
                current = None
            else:
                found[current].append(line)
    return header, {name: "".join(lines) for name, lines in found.items()}


def statements(text):
    """Statements of a section, each from its dash to its semicolon."""
    for part in re.split(r"^\s*-\s", text, flags=re.M)[1:]:
        yield part.rsplit(";", 1)[0]


class Layout:
    """What the checks and the abstract need of one level's DEF."""

    def __init__(self, path, wires=False, components=False):
        names = ["PINS", "BLOCKAGES", "SPECIALNETS"]
        if wires:
            names.append("NETS")
        if components:
            names.append("COMPONENTS")
        header, text = sections(path, names)
        self.units = 1000
        self.die = None
        for line in header:
            if line.startswith("UNITS"):
                self.units = int(line.split()[3])
            if line.startswith("DIEAREA"):
                values = [int(v) for v in re.findall(NUMBER, line)]
                self.die = tuple(values[:4])
        self.pins = self._pins(text["PINS"])
        self.blockages = self._blockages(text["BLOCKAGES"])
        self.special = self._special(text["SPECIALNETS"])
        self.wires = list(self._wires(text["NETS"])) if wires else []
        self.components = self._components(text["COMPONENTS"]) if components else []

    def _pins(self, text):
        pins = {}
        for body in statements(text):
            name = body.split()[0]
            use = re.search(r"\+\s*USE\s+(\w+)", body)
            direction = re.search(r"\+\s*DIRECTION\s+(\w+)", body)
            shapes = []
            for port in re.split(r"\+\s*PORT", body)[1:] or [body]:
                place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port)
                if not place:
                    continue
                origin = (int(place.group(1)), int(place.group(2)))
                for layer, rect in re.findall(r"\+\s*LAYER\s+(\w+)(?:\s+\+\s*\w+\s+\d+)?\s*((?:\(\s*-?\d+\s+-?\d+\s*\)\s*){2})", port):
                    values = tuple(int(v) for v in re.findall(NUMBER, rect))
                    shapes.append((layer, transform(values, origin, place.group(3))))
            pins[name] = {
                "use": use.group(1) if use else "SIGNAL",
                "direction": direction.group(1) if direction else "",
                "shapes": shapes,
            }
        return pins

    def _blockages(self, text):
        blockages = []
        for body in statements(text):
            layer = re.match(r"\s*LAYER\s+(\w+)", body)
            kind = layer.group(1) if layer else body.split()[0]
            for rect in re.findall(r"RECT\s*((?:\(\s*-?\d+\s+-?\d+\s*\)\s*){2})", body):
                blockages.append((kind, tuple(int(v) for v in re.findall(NUMBER, rect))))
        return blockages

    def _special(self, text):
        """Supply wires as (net, layer, rect), flush at their ends as the router writes them."""
        shapes = []
        self.special_vias = []
        for body in statements(text):
            net = body.split()[0]
            for route in re.split(r"\b(?:ROUTED|FIXED|COVER|NEW)\s+", body)[1:]:
                head = re.match(r"(\w+)\s+(\d+)", route)
                if not head:
                    continue
                layer, width = head.group(1), int(head.group(2))
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", route)]
                if len(points) == 1:
                    self.special_vias.append((net, layer, points[0] * 2))
                for start, end in zip(points, points[1:]):
                    half = width // 2
                    if start[1] == end[1]:
                        rect = (min(start[0], end[0]), start[1] - half, max(start[0], end[0]), start[1] + half)
                    else:
                        rect = (start[0] - half, min(start[1], end[1]), start[0] + half, max(start[1], end[1]))
                    shapes.append((net, layer, rect))
        return shapes

    def _wires(self, text):
        """Signal wiring as (net, kind, layer, rect): kind is wire, via or patch."""
        for body in statements(text):
            net = body.split()[0]
            for route in re.split(r"\b(?:ROUTED|FIXED|COVER|NEW)\s+", body)[1:]:
                layer = route.split()[0]
                last = None
                for token in re.finditer(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)|RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)|\b(VIA\w*|\w+_\w+)\b", route):
                    if token.group(3) is not None:
                        dx1, dy1, dx2, dy2 = (int(token.group(i)) for i in range(3, 7))
                        yield net, "patch", layer, (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2)
                    elif token.group(7) is not None:
                        if last is not None and not token.group(7).startswith("MASK"):
                            yield net, "via", layer, (last[0], last[1], last[0], last[1])
                    else:
                        x = last[0] if token.group(1) == "*" else int(token.group(1))
                        y = last[1] if token.group(2) == "*" else int(token.group(2))
                        if last is not None and (x, y) != last and token.start() > 0:
                            yield net, "wire", layer, (min(last[0], x), min(last[1], y), max(last[0], x), max(last[1], y))
                        last = (x, y)

    def _components(self, text):
        placed = []
        for body in statements(text):
            words = body.split()
            place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", body)
            if place:
                placed.append((words[0], words[1], (int(place.group(1)), int(place.group(2))), place.group(3)))
        return placed
