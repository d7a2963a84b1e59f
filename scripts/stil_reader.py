"""Reader of the stuck-at pattern file."""

import re

OUTPUT_STATES = {"L": "0", "H": "1", "X": "x"}

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<line_comment>//[^\n]*)
  | (?P<block_comment>/\*.*?\*/)
  | (?P<string>"[^"\n]*")
  | (?P<expression>'[^']*')
  | (?P<punctuation>[{};=:])
  | (?P<word>[^\s{};=:"']+)
""", re.VERBOSE | re.DOTALL)
TIME = re.compile(r"^\s*(-?\d+(?:\.\d+)?)\s*ns\s*$")
PATTERN_LABEL = re.compile(r"^pattern (\d+)$")


class StilError(Exception):
    pass


class Assignment:
    def __init__(self, name, value, start, end):
        self.name = name
        self.value = value
        self.start = start
        self.end = end


class Step:
    def __init__(self, kind, assignments):
        self.kind = kind
        self.assignments = assignments


class Call:
    def __init__(self, label, procedure, data, offset):
        self.label = label
        self.procedure = procedure
        self.data = data
        self.offset = offset


class Chain:
    def __init__(self, name):
        self.name = name
        self.length = None
        self.scan_in = None
        self.scan_out = None
        self.clock = None
        self.cells = []


class Parser:
    """Walk the tokens of one file, keeping each token's offset."""

    def __init__(self, text, path):
        self.text = text
        self.path = path
        self.position = 0

    def where(self, offset=None):
        offset = self.position if offset is None else offset
        return f"{self.path}:{self.text.count(chr(10), 0, offset) + 1}"

    def fail(self, message, offset=None):
        raise StilError(f"{self.where(offset)}: {message}")

    def skip(self):
        while self.position < len(self.text):
            if self.text.startswith("Ann", self.position) and re.match(r"Ann\s*\{\*", self.text[self.position:]):
                end = self.text.find("*}", self.position)
                if end < 0:
                    self.fail("annotation without its closing *}")
                self.position = end + 2
                continue
            match = TOKEN.match(self.text, self.position)
            if match and match.lastgroup in ("space", "line_comment", "block_comment"):
                self.position = match.end()
                continue
            break

    def peek(self):
        self.skip()
        if self.position >= len(self.text):
            return None, None
        match = TOKEN.match(self.text, self.position)
        if not match:
            self.fail(f"cannot read '{self.text[self.position:self.position + 20]}'")
        return match.lastgroup, match.group()

    def take(self, kind=None, value=None):
        token_kind, token = self.peek()
        if token is None:
            self.fail(f"file ends where {value or kind} is expected")
        if (kind and token_kind != kind) or (value and token != value):
            self.fail(f"expected {value or kind}, found '{token}'")
        self.position += len(token)
        return token

    def take_string(self):
        return self.take("string")[1:-1]

    def take_word(self):
        return self.take("word")

    def at(self, value):
        return self.peek()[1] == value

    def take_value(self):
        """Read the data of an assignment up to its semicolon, dropping whitespace."""
        self.skip()
        end = self.text.find(";", self.position)
        if end < 0:
            self.fail("assignment without its semicolon")
        start = self.position
        raw = self.text[start:end]
        value = re.sub(r"\s+", "", raw)
        if not value or not re.fullmatch(r"[#%A-Za-z0-9]+", value):
            self.fail(f"cannot read the data '{raw.strip()[:40]}'")
        self.position = end + 1
        return value, start, end

    def take_assignments(self):
        assignments = []
        self.take("punctuation", "{")
        while not self.at("}"):
            offset = self.position
            name = self.take_string()
            self.take("punctuation", "=")
            value, start, end = self.take_value()
            assignments.append(Assignment(name, value, start, end))
            if any(a.name == name for a in assignments[:-1]):
                self.fail(f"'{name}' is assigned twice in one block", offset)
        self.take("punctuation", "}")
        return assignments

    def skip_block(self):
        """Step over a block whose contents carry nothing for the simulation."""
        self.take("punctuation", "{")
        depth = 1
        while depth:
            kind, token = self.peek()
            if token is None:
                self.fail("file ends inside a block")
            self.position += len(token)
            depth += {"{": 1, "}": -1}.get(token, 0) if kind == "punctuation" else 0


def parse_time(text, parser):
    match = TIME.match(text.strip("'"))
    if not match:
        parser.fail(f"cannot read the time {text}")
    return float(match.group(1))


class Stil:
    """The parts of a pattern file that the simulation uses."""

    def __init__(self, path):
        self.path = path
        with open(path) as stream:
            self.text = stream.read()
        self.title = None
        self.source = None
        self.signals = {}
        self.inputs = []
        self.outputs = []
        self.groups = {}
        self.group_lengths = {}
        self.waveforms = []
        self.table = None
        self.period = None
        self.chains = []
        self.procedures = {}
        self.calls = []
        self.parse()
        self.check()

    # Top level
    def parse(self):
        parser = Parser(self.text, self.path)
        self.parser = parser
        parser.take("word", "STIL")
        parser.take_word()
        parser.take("punctuation", ";")
        seen = set()
        while parser.peek()[1] is not None:
            offset = parser.position
            keyword = parser.take_word()
            if keyword in seen and keyword not in ("PatternBurst", "Pattern"):
                parser.fail(f"a second {keyword} block", offset)
            seen.add(keyword)
            handler = {
                "Header": self.parse_header,
                "Signals": self.parse_signals,
                "SignalGroups": self.parse_groups,
                "Timing": self.parse_timing,
                "ScanStructures": self.parse_scan,
                "PatternBurst": self.parse_burst,
                "PatternExec": self.parse_exec,
                "Procedures": self.parse_procedures,
                "Pattern": self.parse_pattern,
            }.get(keyword)
            if handler is None:
                parser.fail(f"unknown block {keyword}", offset)
            handler(parser)
        for keyword in ("Signals", "SignalGroups", "Timing", "ScanStructures", "Procedures", "Pattern"):
            if keyword not in seen:
                raise StilError(f"{self.path}: no {keyword} block")

    def parse_header(self, parser):
        parser.take("punctuation", "{")
        while not parser.at("}"):
            offset = parser.position
            keyword = parser.take_word()
            if keyword == "Title":
                self.title = parser.take_string()
            elif keyword == "Source":
                self.source = parser.take_string()
            else:
                parser.fail(f"unknown header statement {keyword}", offset)
            parser.take("punctuation", ";")
        parser.take("punctuation", "}")

    def parse_signals(self, parser):
        parser.take("punctuation", "{")
        while not parser.at("}"):
            offset = parser.position
            name = parser.take_string()
            direction = parser.take_word()
            if direction not in ("In", "Out"):
                parser.fail(f"signal {name} has direction {direction}", offset)
            role = None
            if parser.at("{"):
                parser.take("punctuation", "{")
                role = parser.take_word()
                if role != {"In": "ScanIn", "Out": "ScanOut"}[direction]:
                    parser.fail(f"signal {name} is {direction} with {role}", offset)
                parser.take("punctuation", ";")
                parser.take("punctuation", "}")
            else:
                parser.take("punctuation", ";")
            if name in self.signals:
                parser.fail(f"signal {name} is declared twice", offset)
            self.signals[name] = (direction, role)
            (self.inputs if direction == "In" else self.outputs).append(name)
        parser.take("punctuation", "}")

    def parse_groups(self, parser):
        parser.take("punctuation", "{")
        while not parser.at("}"):
            offset = parser.position
            name = parser.take_string()
            parser.take("punctuation", "=")
            expression = parser.take("expression")[1:-1]
            members = []
            for term in expression.split("+"):
                term = term.strip()
                if not re.fullmatch(r'"[^"]+"', term):
                    parser.fail(f"group {name} has the term '{term}'", offset)
                member = term[1:-1]
                if member not in self.signals:
                    parser.fail(f"group {name} names the unknown signal {member}", offset)
                members.append(member)
            if len(set(members)) != len(members):
                parser.fail(f"group {name} names a signal twice", offset)
            if name in self.groups or name in self.signals:
                parser.fail(f"group {name} is declared twice", offset)
            self.groups[name] = members
            if parser.at("{"):
                parser.take("punctuation", "{")
                role = parser.take_word()
                if role not in ("ScanIn", "ScanOut") or len(members) != 1:
                    parser.fail(f"group {name} has {role}", offset)
                if self.signals[members[0]][1] != role:
                    parser.fail(f"group {name} is {role} on {members[0]}, which is not", offset)
                self.group_lengths[name] = (role, int(parser.take_word()))
                parser.take("punctuation", ";")
                parser.take("punctuation", "}")
            else:
                parser.take("punctuation", ";")
        parser.take("punctuation", "}")

    # Timing
    def parse_timing(self, parser):
        parser.take("punctuation", "{")
        while not parser.at("}"):
            offset = parser.position
            if parser.take_word() != "WaveformTable":
                parser.fail("Timing holds something other than a WaveformTable", offset)
            name = parser.take_string()
            if self.period is not None:
                parser.fail(f"a second waveform table {name}", offset)
            self.table = name
            parser.take("punctuation", "{")
            while not parser.at("}"):
                offset = parser.position
                keyword = parser.take_word()
                if keyword == "Period":
                    self.period = parse_time(parser.take("expression"), parser)
                    parser.take("punctuation", ";")
                elif keyword == "Waveforms":
                    self.parse_waveforms(parser)
                else:
                    parser.fail(f"unknown statement {keyword} in the waveform table", offset)
            parser.take("punctuation", "}")
        parser.take("punctuation", "}")
        if self.period is None:
            raise StilError(f"{self.path}: the waveform table has no period")

    def parse_waveforms(self, parser):
        parser.take("punctuation", "{")
        while not parser.at("}"):
            offset = parser.position
            name = parser.take_string()
            parser.take("punctuation", "{")
            characters = parser.take_word()
            parser.take("punctuation", "{")
            events = []
            while not parser.at("}"):
                time = parse_time(parser.take("expression"), parser)
                codes = parser.take_word().split("/")
                if len(codes) not in (1, len(characters)):
                    parser.fail(f"waveform {name} has {len(codes)} events for {len(characters)} characters", offset)
                events.append((time, codes if len(codes) > 1 else codes * len(characters)))
                parser.take("punctuation", ";")
            parser.take("punctuation", "}")
            parser.take("punctuation", "}")
            self.waveforms.append((name, characters, events, offset))
        parser.take("punctuation", "}")

    # Scan structures
    def parse_scan(self, parser):
        parser.take("punctuation", "{")
        while not parser.at("}"):
            offset = parser.position
            if parser.take_word() != "ScanChain":
                parser.fail("ScanStructures holds something other than a ScanChain", offset)
            chain = Chain(parser.take_string())
            parser.take("punctuation", "{")
            while not parser.at("}"):
                offset = parser.position
                keyword = parser.take_word()
                if keyword == "ScanLength":
                    chain.length = int(parser.take_word())
                elif keyword == "ScanIn":
                    chain.scan_in = parser.take_string()
                elif keyword == "ScanOut":
                    chain.scan_out = parser.take_string()
                elif keyword == "ScanMasterClock":
                    chain.clock = parser.take_string()
                elif keyword == "ScanCells":
                    while not parser.at(";"):
                        chain.cells.append(parser.take_string())
                else:
                    parser.fail(f"unknown statement {keyword} in chain {chain.name}", offset)
                parser.take("punctuation", ";")
            parser.take("punctuation", "}")
            self.chains.append(chain)
        parser.take("punctuation", "}")

    def parse_burst(self, parser):
        parser.take_string()
        parser.skip_block()

    def parse_exec(self, parser):
        parser.skip_block()

    # Procedures and the pattern
    def parse_steps(self, parser, allow_shift):
        steps = []
        while not parser.at("}"):
            offset = parser.position
            keyword = parser.take_word()
            if keyword == "W":
                name = parser.take_string()
                if name != self.table:
                    parser.fail(f"waveform table {name} is not declared", offset)
                parser.take("punctuation", ";")
            elif keyword in ("C", "V"):
                steps.append(Step(keyword, parser.take_assignments()))
            elif keyword == "Shift" and allow_shift:
                parser.take("punctuation", "{")
                inner = self.parse_steps(parser, False)
                parser.take("punctuation", "}")
                if len(inner) != 1 or inner[0].kind != "V":
                    parser.fail("a Shift block must hold exactly one V", offset)
                steps.append(Step("Shift", inner[0].assignments))
            else:
                parser.fail(f"unknown statement {keyword} in a procedure", offset)
        return steps

    def parse_procedures(self, parser):
        parser.take("punctuation", "{")
        while not parser.at("}"):
            offset = parser.position
            name = parser.take_string()
            if name in self.procedures:
                parser.fail(f"procedure {name} is declared twice", offset)
            parser.take("punctuation", "{")
            self.procedures[name] = self.parse_steps(parser, True)
            parser.take("punctuation", "}")
        parser.take("punctuation", "}")

    def parse_pattern(self, parser):
        if self.calls:
            parser.fail("a second Pattern block")
        parser.take_string()
        parser.take("punctuation", "{")
        while not parser.at("}"):
            offset = parser.position
            kind, token = parser.peek()
            label = None
            if kind == "string":
                label = parser.take_string()
                parser.take("punctuation", ":")
            keyword = parser.take_word()
            if keyword == "W" and label is None:
                name = parser.take_string()
                if name != self.table:
                    parser.fail(f"waveform table {name} is not declared", offset)
                parser.take("punctuation", ";")
                continue
            if keyword != "Call":
                parser.fail(f"the pattern holds {keyword}, where only Call is read", offset)
            procedure = parser.take_string()
            data = {}
            if parser.at("{"):
                for assignment in parser.take_assignments():
                    data[assignment.name] = assignment
            else:
                parser.take("punctuation", ";")
            self.calls.append(Call(label, procedure, data, offset))
        parser.take("punctuation", "}")

    # Consistency
    def members(self, name):
        if name in self.groups:
            return self.groups[name]
        if name in self.signals:
            return [name]
        raise StilError(f"{self.path}: '{name}' is neither a signal nor a group")

    def check(self):
        where = self.path

        # Scan groups and chains
        self.scan_group = {}
        for name, (role, length) in self.group_lengths.items():
            self.scan_group[self.groups[name][0]] = name
        if not self.chains:
            raise StilError(f"{where}: no scan chain")
        for chain in self.chains:
            for field in ("length", "scan_in", "scan_out", "clock"):
                if getattr(chain, field) is None:
                    raise StilError(f"{where}: chain {chain.name} has no {field}")
            if len(chain.cells) != chain.length:
                raise StilError(f"{where}: chain {chain.name} lists {len(chain.cells)} cells under "
                                f"ScanLength {chain.length}")
            for pin, role in ((chain.scan_in, "ScanIn"), (chain.scan_out, "ScanOut")):
                if self.signals.get(pin, (None, None))[1] != role:
                    raise StilError(f"{where}: chain {chain.name} names {pin}, which is no {role} signal")
                group = self.scan_group.get(pin)
                if group is None or self.group_lengths[group][1] != chain.length:
                    raise StilError(f"{where}: chain {chain.name} has no {role} group of length {chain.length}")
            if self.signals.get(chain.clock, (None,))[0] != "In":
                raise StilError(f"{where}: chain {chain.name} is clocked by {chain.clock}, which is no input")
        self.shift_cycles = max(chain.length for chain in self.chains)

        # Procedures
        for name, steps in self.procedures.items():
            for step in steps:
                for assignment in step.assignments:
                    self.check_value(assignment, name)
        for call in self.calls:
            if call.procedure not in self.procedures:
                raise StilError(f"{self.parser.where(call.offset)}: procedure {call.procedure} is not declared")
            for assignment in call.data.values():
                self.check_value(assignment, call.label or call.procedure, data=True)
        self.read_timing()

    def check_value(self, assignment, owner, data=False):
        members = self.members(assignment.name)
        value = assignment.value
        if value == "#" and not data:
            return
        role = self.group_lengths.get(assignment.name, (None, None))[0]
        length = self.group_lengths[assignment.name][1] if role else len(members)
        if len(value) != length:
            self.parser.fail(f"{owner}: '{assignment.name}' holds {len(value)} characters, expected {length}",
                             assignment.start)
        directions = {self.signals[member][0] for member in members}
        allowed = "LHX" if directions == {"Out"} else "01P" if directions == {"In"} else ""
        if role == "ScanIn":
            allowed = "01"
        bad = set(value) - set(allowed)
        if bad:
            self.parser.fail(f"{owner}: '{assignment.name}' holds {''.join(sorted(bad))}", assignment.start)

    def read_timing(self):
        """Reduce the waveforms to the times that the testbench plays."""
        covered = {}
        inputs_time = set()
        self.pulse = None
        self.strobe = None
        catch_all = []
        for name, characters, events, offset in self.waveforms:
            if name in self.signals or name in self.groups:
                targets = self.members(name)
            else:
                catch_all.append((name, characters, events, offset))
                continue
            for signal in targets:
                covered[signal] = (characters, events)
        for name, characters, events, offset in catch_all:
            direction = "Out" if set(characters) <= set("LHX") else "In"
            for signal in self.inputs if direction == "In" else self.outputs:
                covered.setdefault(signal, (characters, events))

        for signal in self.inputs + self.outputs:
            if signal not in covered:
                raise StilError(f"{self.path}: signal {signal} has no waveform")
            characters, events = covered[signal]
            direction = self.signals[signal][0]
            if direction == "Out":
                if characters != "LHX" or len(events) != 1 or events[0][1] != ["L", "H", "X"]:
                    raise StilError(f"{self.path}: output {signal} has the waveform {characters} {events}")
                if self.strobe not in (None, events[0][0]):
                    raise StilError(f"{self.path}: outputs are strobed at two times")
                self.strobe = events[0][0]
            elif characters == "01":
                if len(events) != 1 or events[0][1] != ["D", "U"]:
                    raise StilError(f"{self.path}: input {signal} has the waveform {characters} {events}")
                inputs_time.add(events[0][0])
            elif characters == "0P":
                shape = [(time, codes) for time, codes in events]
                if (len(shape) != 3 or shape[0][1] != ["D", "D"] or shape[1][1] != ["D", "U"]
                        or shape[2][1] != ["D", "D"]):
                    raise StilError(f"{self.path}: clock {signal} has the waveform {characters} {events}")
                inputs_time.add(shape[0][0])
                pulse = (shape[1][0], shape[2][0])
                if self.pulse not in (None, pulse):
                    raise StilError(f"{self.path}: clocks pulse at two times")
                self.pulse = pulse
            else:
                raise StilError(f"{self.path}: input {signal} has the waveform characters {characters}")
        if len(inputs_time) != 1:
            raise StilError(f"{self.path}: inputs change at {sorted(inputs_time)}")
        self.apply = inputs_time.pop()
        if self.pulse is None or self.strobe is None:
            raise StilError(f"{self.path}: no clock pulse or no strobe")
        if not 0 <= self.apply < self.strobe < self.pulse[0] < self.pulse[1] <= self.period:
            raise StilError(f"{self.path}: the cycle applies at {self.apply}, strobes at {self.strobe} and pulses "
                            f"{self.pulse[0]} to {self.pulse[1]} in {self.period} ns, an order the bench cannot play")
        self.pulsed = {signal for signal in self.inputs if covered[signal][0] == "0P"}


def pattern_number(label):
    match = PATTERN_LABEL.match(label or "")
    return int(match.group(1)) if match else None
