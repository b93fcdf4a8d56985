"""Line-by-line reader of the DEF sections that the ECO checks compare."""
import gzip

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PLACEMENTS = {"PLACED", "FIXED", "COVER", "FIRM"}
HEADER = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "TECHNOLOGY",
          "HISTORY", "NAMESCASESENSITIVE", "TRACKS", "GCELLGRID", "COMPONENTMASKSHIFT"}
SKIPPED = {"PROPERTYDEFINITIONS", "NONDEFAULTRULES", "STYLES", "REGIONS", "PINPROPERTIES", "BLOCKAGES",
           "SLOTS", "FILLS", "NETS", "SCANCHAINS", "GROUPS", "BEGINEXT"}
READ = {"VIAS", "COMPONENTS", "PINS", "SPECIALNETS"}
WIRING = {"ROUTED", "FIXED", "COVER", "SHIELD"}


class DefError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


class Def:
    """Units, rows, via definitions, components, pins and special nets of one DEF.

    Every statement of a section that is read must parse, and each section
    must hold as many statements as its header says. Other sections are
    passed over to their END line.
    """

    def __init__(self, path):
        self.path = path
        self.units = None
        self.design = None
        self.sections = set()
        self.rows = []
        self.vias = {}
        self.components = {}
        self.pins = {}
        self.special = {}
        self._line = 0
        self._row_names = set()
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as text:
            self._read(text)

    def error(self, message):
        raise DefError(f"{self.path}:{self._line}: {message}")

    # Statements, each ending at its ';'
    def _statements(self, text, section):
        words = []
        for line in text:
            self._line += 1
            tokens = line.split()
            if not tokens or tokens[0].startswith("#"):
                continue
            if not words and tokens[0] == "END":
                if tokens[1:] != [section]:
                    self.error(f"'{line.strip()}' inside {section}")
                return
            words.extend(tokens)
            if words[-1] == ";":
                if words.count(";") != 1:
                    self.error("two statements on one line")
                yield words[:-1]
                words = []
        self.error(f"the file ends inside {section}")

    def _read(self, text):
        ended = False
        for line in text:
            self._line += 1
            tokens = line.split()
            if not tokens or tokens[0].startswith("#"):
                continue
            if ended:
                self.error(f"'{line.strip()}' after END DESIGN")
            key = tokens[0]
            if key == "END" and tokens[1:] == ["DESIGN"]:
                ended = True
            elif key in HEADER:
                if tokens[-1] != ";":
                    self.error(f"unparsed line '{line.strip()}'")
                if key == "UNITS":
                    if tokens[1:3] != ["DISTANCE", "MICRONS"] or len(tokens) != 5 or not tokens[3].isdigit():
                        self.error(f"unparsed line '{line.strip()}'")
                    self.units = int(tokens[3])
                elif key == "DESIGN":
                    self.design = tokens[1]
            elif key == "ROW":
                self._row(tokens, line)
            elif key in SKIPPED:
                self._skip(text, key)
            elif key in READ:
                self._section(text, key, tokens, line)
            else:
                self.error(f"unparsed line '{line.strip()}'")
        if not ended:
            self.error("no END DESIGN")
        if self.rows:
            self.sections.add("ROWS")

    def _skip(self, text, section):
        for line in text:
            self._line += 1
            if line.startswith("END " + section) and line.split() == ["END", section]:
                return
        self.error(f"the file ends inside {section}")

    def _section(self, text, section, tokens, line):
        if len(tokens) != 3 or not tokens[1].isdigit() or tokens[2] != ";":
            self.error(f"unparsed line '{line.strip()}'")
        if section in self.sections:
            self.error(f"a second {section} section")
        self.sections.add(section)
        read = getattr(self, "_" + section.lower())
        count = 0
        for words in self._statements(text, section):
            if words[0] != "-" or len(words) < 2:
                self.error(f"unparsed statement '{' '.join(words[:8])}' in {section}")
            read(words)
            count += 1
        if count != int(tokens[1]):
            self.error(f"{section} announces {tokens[1]} statements and holds {count}")

    def _row(self, tokens, line):
        # ROW name site x y orient [DO n BY m [STEP dx dy]] [+ PROPERTY ...] ;
        if len(tokens) < 7 or tokens[-1] != ";" or tokens[5] not in ORIENTS:
            self.error(f"unparsed line '{line.strip()}'")
        words = tokens[:-1]
        if "+" in words:
            words = words[:words.index("+")]
        rest = words[6:]
        try:
            x, y = int(words[3]), int(words[4])
            if not rest:
                repeat = (1, 1, 0, 0)
            elif len(rest) == 4 and rest[0] == "DO" and rest[2] == "BY":
                repeat = (int(rest[1]), int(rest[3]), 0, 0)
            elif len(rest) == 7 and rest[0] == "DO" and rest[2] == "BY" and rest[4] == "STEP":
                repeat = (int(rest[1]), int(rest[3]), int(rest[5]), int(rest[6]))
            else:
                raise ValueError
        except ValueError:
            self.error(f"unparsed line '{line.strip()}'")
        if words[1] in self._row_names:
            self.error(f"row {words[1]} given twice")
        self._row_names.add(words[1])
        self.rows.append((words[1], (words[2], x, y, words[5]) + repeat))

    def _vias(self, words):
        self.vias[words[1]] = tuple(words[2:])

    # - name master [+ SOURCE s] [+ PLACED ( x y ) orient] ... ;
    def _components(self, words):
        if len(words) < 3:
            self.error(f"unparsed component '{' '.join(words)}'")
        name = unescape(words[1])
        place = None
        at = 3
        size = len(words)

        # Most lines are '- name master [+ SOURCE s] + PLACED ( x y ) N'
        if size in (10, 13) and words[size - 7] == "+" and words[size - 6] in PLACEMENTS \
                and words[size - 5] == "(" and words[size - 2] == ")" and words[size - 1] in ORIENTS \
                and (size == 10 or (words[3] == "+" and words[4] == "SOURCE")):
            try:
                place = (int(words[size - 4]), int(words[size - 3]), words[size - 1])
            except ValueError:
                self.error(f"unparsed placement of component {name}")
            at = size
        while at < size:
            if words[at] != "+" or at + 1 >= size:
                self.error(f"unparsed component '{' '.join(words)}'")
            key = words[at + 1]
            if key in PLACEMENTS:
                if at + 6 >= size or words[at + 2] != "(" or words[at + 5] != ")" or words[at + 6] not in ORIENTS:
                    self.error(f"unparsed placement of component {name}")
                try:
                    place = (int(words[at + 3]), int(words[at + 4]), words[at + 6])
                except ValueError:
                    self.error(f"unparsed placement of component {name}")
                at += 7
            elif key == "UNPLACED":
                at += 2
            elif key in ("SOURCE", "EEQMASTER", "WEIGHT", "REGION", "MASKSHIFT"):
                at += 3
            elif key in ("HALO", "ROUTEHALO", "PROPERTY"):
                at += 2
                while at < size and words[at] != "+":
                    at += 1
            else:
                self.error(f"unparsed keyword {key} of component {name}")
        if at != size:
            self.error(f"unparsed component '{' '.join(words)}'")
        if name in self.components:
            self.error(f"component {name} given twice")
        self.components[name] = (words[2], place)

    # - name + NET n + DIRECTION d + USE u + PORT + LAYER l ( ) ( ) + FIXED ( x y ) o ... ;
    def _pins(self, words):
        name = unescape(words[1])
        if len(words) > 2 and words[2] != "+":
            self.error(f"unparsed pin {name}")
        groups = []
        for word in words[2:]:
            if word == "+":
                groups.append([])
            else:
                groups[-1].append(word)
        attributes = []
        ports = []
        for group in groups:
            if not group:
                self.error(f"unparsed pin {name}")
            key = group[0]
            if key == "PORT":
                ports.append([[], None])
            elif key in ("LAYER", "POLYGON", "VIA"):
                if not ports:
                    ports.append([[], None])
                ports[-1][0].append(tuple(group))
            elif key in PLACEMENTS:
                if len(group) != 6 or group[1] != "(" or group[4] != ")" or group[5] not in ORIENTS:
                    self.error(f"unparsed placement of pin {name}")
                if not ports:
                    ports.append([[], None])
                try:
                    ports[-1][1] = (int(group[2]), int(group[3]), group[5])
                except ValueError:
                    self.error(f"unparsed placement of pin {name}")
            elif key in ("NET", "SPECIAL", "DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY",
                         "GROUNDSENSITIVITY") or key.startswith("ANTENNA"):
                attributes.append(tuple(group))
            else:
                self.error(f"unparsed keyword {key} of pin {name}")
        if name in self.pins:
            self.error(f"pin {name} given twice")
        self.pins[name] = (tuple(attributes), tuple((tuple(sorted(shapes)), place) for shapes, place in ports))

    # - name ( * pin ) ... + USE POWER + ROUTED layer width + SHAPE s ( x y ) ( x y ) NEW ... ;
    def _specialnets(self, words):
        name = unescape(words[1])
        connections = []
        attributes = []
        wires = []
        size = len(words)
        at = 2
        while at < size and words[at] == "(":
            end = at + 1
            while end < size and words[end] != ")":
                end += 1
            if end == size:
                self.error(f"unparsed connection of special net {name}")
            connections.append(tuple(words[at + 1:end]))
            at = end + 1
        pending = ()
        while at < size:
            if words[at] != "+" or at + 1 >= size:
                self.error(f"unparsed special net {name} at '{' '.join(words[at:at + 6])}'")
            key = words[at + 1]
            end = self._next_group(words, at + 2)
            if key in WIRING:
                at += 3 if key == "SHIELD" else 2
                at = self._wire(words, at, name, wires)
                while at < size and words[at] == "NEW":
                    at = self._wire(words, at + 1, name, wires)
            elif key in ("RECT", "POLYGON", "VIA"):
                wires.append((key, pending, tuple(words[at + 2:end])))
                pending = ()
                at = end
            elif key in ("SHAPE", "MASK") and end == at + 3:
                if key == "MASK" and wires and wires[-1][0] in ("RECT", "POLYGON", "VIA"):
                    kind, options, shape = wires[-1]
                    wires[-1] = (kind, options + ("MASK " + words[at + 2],), shape)
                else:
                    pending += (key + " " + words[at + 2],)
                at = end
            elif key in ("USE", "SOURCE", "VOLTAGE", "PATTERN", "ESTCAP", "WEIGHT", "ORIGINAL",
                         "FIXEDBUMP", "PROPERTY"):
                attributes.append(tuple(words[at + 1:end]))
                at = end
            else:
                self.error(f"unparsed keyword {key} of special net {name}")
        if pending:
            self.error(f"unparsed special net {name}: {' '.join(pending)} with no shape")
        if name in self.special:
            self.error(f"special net {name} given twice")
        self.special[name] = (tuple(connections), tuple(attributes), wires)

    @staticmethod
    def _next_group(words, at):
        while at < len(words) and words[at] != "+":
            at += 1
        return at

    def _wire(self, words, at, net, wires):
        """One wire of a special net, from its layer to the next NEW or group.
        Its points are resolved, so that no '*' stands in the result."""
        size = len(words)
        if at + 1 >= size or not words[at + 1].isdigit():
            self.error(f"unparsed wire of special net {net} at '{' '.join(words[at:at + 6])}'")
        layer, width = words[at], int(words[at + 1])
        at += 2
        options = []
        while at + 2 < size and words[at] == "+" and words[at + 1] in ("SHAPE", "MASK", "STYLE"):
            options.append(words[at + 1] + " " + words[at + 2])
            at += 3
        path = []
        points = 0
        x = y = None
        while at < size and words[at] not in ("NEW", "+"):
            word = words[at]
            if word == "(":
                end = at + 4 if at + 4 < size and words[at + 4] == ")" else at + 3
                if end >= size or words[end] != ")":
                    self.error(f"unparsed point in a wire of special net {net}")
                try:
                    x = x if words[at + 1] == "*" else int(words[at + 1])
                    y = y if words[at + 2] == "*" else int(words[at + 2])
                    point = (x, y) if end == at + 3 else (x, y, int(words[at + 3]))
                except ValueError:
                    self.error(f"unparsed point in a wire of special net {net}")
                if x is None or y is None:
                    self.error(f"'*' in the first point of a wire of special net {net}")
                path.append(point)
                points += 1
                at = end + 1
            elif word == "MASK" and at + 1 < size:
                path.append("MASK " + words[at + 1])
                at += 2
            elif word == "DO":
                if at + 6 >= size or words[at + 2] != "BY" or words[at + 4] != "STEP":
                    self.error(f"unparsed via array in a wire of special net {net}")
                path.append(" ".join(words[at:at + 7]))
                at += 7
            elif word in ORIENTS and path and isinstance(path[-1], str):
                path[-1] += " " + word
                at += 1
            elif word[0].isalpha() or word[0] == "_":
                path.append(word)
                at += 1
            else:
                self.error(f"unparsed word {word} in a wire of special net {net}")
        if not points:
            self.error(f"a wire of special net {net} has no points")
        wires.append(("WIRE", layer, width, tuple(options), tuple(path)))
        return at

    def require(self, *sections):
        missing = [section for section in sections if section not in self.sections]
        if self.units is None:
            missing.insert(0, "UNITS")
        if missing:
            raise DefError(f"{self.path}: no {', '.join(missing)}")


def via_names(wire):
    """Names of the vias that an element of a special net places."""
    if wire[0] == "VIA":
        return wire[2][:1]
    if wire[0] == "WIRE":
        return [item.split()[0] for item in wire[4]
                if isinstance(item, str) and not item.startswith(("MASK ", "DO "))]
    return []
