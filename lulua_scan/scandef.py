import re
from dataclasses import dataclass, field
from pathlib import Path

from .errors import InputError

PIN = "PIN"


@dataclass
class Entry:
    instance: str
    scan_in: str | None
    output: str | None

    def text(self):
        words = [self.instance]
        if self.scan_in is not None:
            words.append(f"( IN {self.scan_in} )")
        if self.output is not None:
            words.append(f"( OUT {self.output} )")
        return " ".join(words)


@dataclass
class Piece:
    name: str
    partition: str | None
    start: tuple
    stop: tuple
    floating: list = field(default_factory=list)
    ordered: list = field(default_factory=list)

    @property
    def chain(self):
        return self.name.rsplit("_", 1)[0]

    @property
    def index(self):
        return int(self.name.rsplit("_", 1)[1])

    @property
    def entries(self):
        return self.floating + self.ordered

    @property
    def bits(self):
        return len(self.floating) + len(self.ordered)


@dataclass
class ScanDef:
    design: str
    pieces: list = field(default_factory=list)

    def chains(self):
        return group_chains(self.pieces)


def piece_name(chain, index):
    return f"{chain}_{index}"


def _endpoint(words):
    return " ".join(words)


def format_scandef(scandef):
    lines = [
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        f"DESIGN {scandef.design} ;",
        "",
        f"SCANCHAINS {len(scandef.pieces)} ;",
    ]
    for piece in scandef.pieces:
        lines.append(f"- {piece.name}")
        if piece.partition is not None:
            lines.append(f"  + PARTITION {piece.partition}")
        lines.append(f"  + START {_endpoint(piece.start)}")
        for keyword, entries in (("FLOATING", piece.floating), ("ORDERED", piece.ordered)):
            if entries:
                lines.append(f"  + {keyword}")
                lines.extend(f"    {entry.text()}" for entry in entries)
        lines.append(f"  + STOP {_endpoint(piece.stop)} ;")
    lines.append("END SCANCHAINS")
    lines.append("")
    lines.append("END DESIGN")
    return "\n".join(lines) + "\n"


def write(scandef, path):
    Path(path).write_text(format_scandef(scandef))


_TOKENS = re.compile(r"#[^\n]*|\"[^\"]*\"|[^\s]+")


def parse(text, source="<scandef>"):
    tokens = [token for token in _TOKENS.findall(text) if not token.startswith("#")]
    position = 0

    def fail(message):
        raise InputError(source, message)

    def take():
        nonlocal position
        if position >= len(tokens):
            fail("ends early")
        token = tokens[position]
        position += 1
        return token

    def expect(word):
        token = take()
        if token != word:
            fail(f"expected {word} but found {token}")

    design = None
    declared = None
    pieces = []
    while position < len(tokens):
        token = take()
        if token == "DESIGN":
            design = take()
            expect(";")
        elif token == "SCANCHAINS":
            try:
                declared = int(take())
            except ValueError:
                fail("SCANCHAINS count is not a number")
            expect(";")
            while True:
                token = take()
                if token == "END":
                    expect("SCANCHAINS")
                    break
                if token != "-":
                    fail(f"expected a chain but found {token}")
                pieces.append(_parse_piece(take, fail))
        elif token == "END":
            if position < len(tokens) and tokens[position] == "DESIGN":
                position += 1
        elif token in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS"):
            take()
            expect(";")
        else:
            fail(f"unexpected {token}")
    if design is None:
        fail("has no DESIGN statement")
    if declared is None:
        fail("has no SCANCHAINS section")
    if declared != len(pieces):
        fail(f"declares {declared} chains but holds {len(pieces)}")
    return ScanDef(design, pieces)


def _parse_piece(take, fail):
    name = take()
    partition = None
    start = stop = None
    floating = []
    ordered = []
    token = take()
    while True:
        if token == ";":
            break
        if token != "+":
            fail(f"{name}: expected + but found {token}")
        keyword = take()
        if keyword == "PARTITION":
            partition = take()
            token = take()
            if token == "MAXBITS":
                take()
                token = take()
        elif keyword in ("START", "STOP"):
            words = [take()]
            token = take()
            if token not in ("+", ";"):
                words.append(token)
                token = take()
            if keyword == "START":
                start = tuple(words)
            else:
                stop = tuple(words)
        elif keyword in ("FLOATING", "ORDERED"):
            entries = floating if keyword == "FLOATING" else ordered
            token = take()
            while token not in ("+", ";"):
                entry = Entry(token, None, None)
                token = take()
                while token == "(":
                    kind = take()
                    pin = take()
                    if take() != ")":
                        fail(f"{name}: unclosed pin of {entry.instance}")
                    if kind == "IN":
                        entry.scan_in = pin
                    elif kind == "OUT":
                        entry.output = pin
                    elif kind != "BITS":
                        fail(f"{name}: unknown {kind} on {entry.instance}")
                    token = take()
                entries.append(entry)
        elif keyword == "COMMONSCANPINS":
            token = take()
            while token == "(":
                take()
                take()
                take()
                token = take()
        else:
            fail(f"{name}: unknown keyword {keyword}")
    if start is None or stop is None:
        fail(f"{name}: chain needs a START and a STOP")
    return Piece(name, partition, start, stop, floating, ordered)


def read(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(str(path), f"SCANDEF cannot be read ({error.strerror})")
    return parse(text, str(path))


def group_chains(pieces):
    """Pieces by chain name, each list in index order. Missing or repeated
    indices are bad input."""
    chains = {}
    for piece in pieces:
        try:
            index = piece.index
        except ValueError:
            raise InputError(piece.name, "SCANDEF chain name is not <chain>_<index>")
        chains.setdefault(piece.chain, []).append((index, piece))
    result = {}
    for chain, items in chains.items():
        items.sort(key=lambda item: item[0])
        indices = [index for index, _ in items]
        if indices != list(range(len(items))):
            raise InputError(chain, f"SCANDEF pieces are numbered {indices}, not 0 to {len(items) - 1}")
        result[chain] = [piece for _, piece in items]
    return dict(sorted(result.items(), key=lambda item: _chain_key(item[0])))


def _chain_key(name):
    match = re.fullmatch(r"chain(\d+)", name)
    return (0, int(match.group(1)), name) if match else (1, 0, name)
