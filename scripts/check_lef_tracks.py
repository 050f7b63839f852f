#!/usr/bin/env python3
# Reserved M7 tracks of a hand-off abstract

import argparse
import math
import re
import sys
from fractions import Fraction

LAYER = "M7"
FIRST_TRACK = Fraction("0.016")
TRACK_STEP = Fraction("0.192")
HALF_WIRE = Fraction("0.016")
SHOWN = 10

# Statements that hold no shape, by where they stand
LIBRARY_BLOCKS = {"LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE", "ARRAY"}
MACRO_STATEMENTS = {"CLASS", "FOREIGN", "SYMMETRY", "SITE", "SOURCE", "EEQ", "LEQ", "FIXEDMASK", "PROPERTY", "POWER"}
PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "MUSTJOIN", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY",
                  "GROUNDSENSITIVITY", "PROPERTY"}
STRUCTURE = {"MACRO", "PIN", "PORT", "OBS", "END", "RECT", "POLYGON", "PATH"}
NUMBER = re.compile(r"[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?")

failures = 0


def fail(message):
    global failures
    failures += 1
    print(f"lef_tracks: FAIL {message}")


def finish(summary=""):
    if failures:
        print(f"lef_tracks: FAIL, {failures} failures")
        sys.exit(1)
    print(f"lef_tracks: PASS {summary}")
    sys.exit(0)


def um(value):
    return f"{float(value):.3f}"


class LefError(Exception):
    pass


class Tokens:
    def __init__(self, text):
        self.text = text
        self.matches = re.finditer(r'"[^"]*"|#[^\n]*|\S+', text)
        self.line = 1
        self.counted = 0
        self.ahead = self.advance()

    def advance(self):
        for match in self.matches:
            if not match.group().startswith("#"):
                return match
        return None

    def peek(self):
        return self.ahead.group() if self.ahead else None

    def take(self, wanted):
        if self.ahead is None:
            raise LefError(f"the file ends where {wanted} should be")
        match = self.ahead
        self.line += self.text.count("\n", self.counted, match.start())
        self.counted = match.start()
        self.ahead = self.advance()
        return match.group()

    # Read up to the closing semicolon, which must come before the next block or shape
    def statement(self, name):
        start = self.line
        words = []
        while (token := self.take(f"the ';' of {name} on line {start}")) != ";":
            if token in STRUCTURE:
                raise LefError(f"line {start}: {name} has no ';' before {token} on line {self.line}")
            words.append(token)
        return words

    def skip_block(self, name):
        while not (self.take(f"END {name}") == "END" and self.peek() == name):
            pass
        self.take(name)


def number(token, line):
    if not NUMBER.fullmatch(token):
        raise LefError(f"line {line}: '{token}' is not a number")
    return Fraction(token)


# Shapes of a PORT or OBS up to its END, keeping those on M7
def read_geometry(tokens, owner, kind, shapes):
    layer = None
    width = None
    while True:
        token = tokens.take(f"the END of the {owner}")
        line = tokens.line
        if token == "END":
            return
        if token == "LAYER":
            words = tokens.statement(f"LAYER in the {owner}")
            if not words:
                raise LefError(f"line {line}: LAYER without a name in the {owner}")
            layer = words[0]
            width = None
        elif token == "WIDTH":
            words = tokens.statement(f"WIDTH in the {owner}")
            width = number(words[0], line) if len(words) == 1 else None
        elif token == "CLASS" and kind == "pin":
            tokens.statement(f"CLASS in the {owner}")
        elif token in ("RECT", "POLYGON", "PATH"):
            words = tokens.statement(f"{token} in the {owner}")
            values = words[2:] if words[:1] == ["MASK"] else words
            if layer is None:
                raise LefError(f"line {line}: {token} in the {owner} comes before any LAYER")
            if "ITERATE" in values:
                raise LefError(f"line {line}: {token} ITERATE in the {owner} is not read by this check")
            for value in values:
                if not NUMBER.fullmatch(value):
                    raise LefError(f"line {line}: '{value}' is not a number")
            pairs = len(values) // 2
            if (token == "RECT" and len(values) != 4 or token == "POLYGON" and (len(values) % 2 or pairs < 3)
                    or token == "PATH" and (len(values) % 2 or pairs < 1)):
                raise LefError(f"line {line}: {token} in the {owner} has {len(values)} coordinates")
            if token == "PATH" and width is None:
                raise LefError(f"line {line}: PATH in the {owner} has no WIDTH before it")
            if layer != LAYER:
                continue
            values = [Fraction(value) for value in values]

            # A polygon or path covers a track exactly when its x extent does, since the tracks run the
            # full height of the block
            grow = width / 2 if token == "PATH" else 0
            shapes.append({"kind": kind, "owner": owner, "text": " ".join([token] + words), "line": line,
                           "left": min(values[0::2]) - grow, "right": max(values[0::2]) + grow,
                           "bottom": min(values[1::2]) - grow, "top": max(values[1::2]) + grow})
        else:
            raise LefError(f"line {line}: the {owner} holds a {token} statement, which this check does not read")


def read_pin(tokens, pin, shapes):
    while True:
        token = tokens.take(f"END {pin}")
        line = tokens.line
        if token == "END":
            if (name := tokens.take(pin)) != pin:
                raise LefError(f"line {line}: PIN {pin} ends with END {name}")
            return
        if token == "PORT":
            read_geometry(tokens, f"pin {pin}", "pin", shapes)
        elif token in PIN_STATEMENTS or token.startswith("ANTENNA"):
            tokens.statement(f"{token} of pin {pin}")
        else:
            raise LefError(f"line {line}: pin {pin} holds a {token} statement, which this check does not read")


def read_macro(tokens, name):
    macro = {"size": None, "origin": (0, 0), "shapes": []}
    while True:
        token = tokens.take(f"END {name}")
        line = tokens.line
        if token == "END":
            if (end := tokens.take(name)) != name:
                raise LefError(f"line {line}: MACRO {name} ends with END {end}")
            return macro
        if token in ("SIZE", "ORIGIN"):
            words = tokens.statement(token)
            if token == "SIZE" and (len(words) != 3 or words[1] != "BY"):
                raise LefError(f"line {line}: SIZE {' '.join(words)} is not SIZE width BY height")
            if token == "ORIGIN" and len(words) != 2:
                raise LefError(f"line {line}: ORIGIN {' '.join(words)} is not ORIGIN x y")
            values = (number(words[0], line), number(words[-1], line))
            macro["size" if token == "SIZE" else "origin"] = values
        elif token == "PIN":
            read_pin(tokens, tokens.take("a pin name"), macro["shapes"])
        elif token == "OBS":
            read_geometry(tokens, "obstruction", "obstruction", macro["shapes"])
        elif token in MACRO_STATEMENTS:
            tokens.statement(token)
        else:
            raise LefError(f"line {line}: MACRO {name} holds a {token} statement, which this check does not read")


def read_library(tokens, name):
    units = None
    macro = None
    while tokens.peek() is not None:
        token = tokens.take("a statement")
        line = tokens.line
        if token == "END":
            if (end := tokens.take("LIBRARY")) != "LIBRARY":
                raise LefError(f"line {line}: END {end} outside any block")
            break
        if token == "MACRO":
            found = tokens.take("a macro name")
            if found != name:
                tokens.skip_block(found)
            elif macro is not None:
                raise LefError(f"line {line}: a second MACRO {name}")
            else:
                macro = read_macro(tokens, name)
        elif token == "UNITS":
            while (word := tokens.take("END UNITS")) != "END":
                words = tokens.statement(word)
                if word == "DATABASE" and words[:1] == ["MICRONS"] and len(words) == 2:
                    units = words[1]
            tokens.take("UNITS")
        elif token == "PROPERTYDEFINITIONS":
            tokens.skip_block(token)
        elif token in LIBRARY_BLOCKS:
            tokens.skip_block(tokens.take(f"a {token} name"))
        else:
            tokens.statement(token)
    return units, macro


# Reserved tracks whose 32-nm wire a shape overlaps, first and last index
def covered(left, right):
    first = math.floor((left - HALF_WIRE - FIRST_TRACK) / TRACK_STEP) + 1
    last = math.ceil((right + HALF_WIRE - FIRST_TRACK) / TRACK_STEP) - 1
    return first, last


def main():
    parser = argparse.ArgumentParser(description="Fail when an M7 pin or obstruction of a LEF macro covers a reserved "
                                     "track at x = 0.016 + 0.192k um from its origin.")
    parser.add_argument("lef")
    parser.add_argument("macro", nargs="?", default="salinas_amo")
    arguments = parser.parse_args()
    name = arguments.macro

    # Read the macro
    print(f"lef_tracks: reading {name} from {arguments.lef}")
    try:
        with open(arguments.lef) as source:
            text = source.read()
    except OSError as error:
        fail(f"cannot read {arguments.lef}: {error.strerror}")
        finish()
    try:
        units, macro = read_library(Tokens(text), name)
    except LefError as error:
        fail(f"{arguments.lef}: {error}")
        finish()
    if macro is None:
        fail(f"no MACRO {name} in {arguments.lef}")
        finish()
    if macro["size"] is None:
        fail(f"MACRO {name} has no SIZE")
        finish()
    width, height = macro["size"]
    shapes = macro["shapes"]
    pins = sum(shape["kind"] == "pin" for shape in shapes)
    print(f"lef_tracks: read {len(shapes)} {LAYER} shapes ({pins} pin, {len(shapes) - pins} obstruction) of {name}, "
          f"{um(width)} x {um(height)} um, " + (f"database {units} per um" if units else "no UNITS"))
    if not shapes:
        fail(f"{name} has no {LAYER} shape, though its abstract must hold the {LAYER} supply straps and pins")
        finish()

    # Place the shapes from the lower left of the outline
    origin_x, origin_y = macro["origin"]
    if origin_x or origin_y:
        print(f"lef_tracks: ORIGIN {um(origin_x)} {um(origin_y)}, shapes shifted by it")
    outside = 0
    for shape in shapes:
        for side in ("left", "right"):
            shape[side] += origin_x
        for side in ("bottom", "top"):
            shape[side] += origin_y
        if shape["left"] < 0 or shape["bottom"] < 0 or shape["right"] > width or shape["top"] > height:
            outside += 1
            if outside <= SHOWN:
                fail(f"{shape['owner']} {LAYER} {shape['text']} (line {shape['line']}) lies outside the outline")
    if outside > SHOWN:
        fail(f"and {outside - SHOWN} more {LAYER} shapes outside the outline")

    # Hold every shape off the reserved tracks' wires
    tracks = math.floor((width - HALF_WIRE - FIRST_TRACK) / TRACK_STEP) + 1 if width >= FIRST_TRACK + HALF_WIRE else 0
    print(f"lef_tracks: checking {tracks} reserved {LAYER} tracks at x = {um(FIRST_TRACK)} + {um(TRACK_STEP)}k um, "
          f"each {int(HALF_WIRE * 2000)} nm wide")
    hits = 0
    for shape in shapes:
        first, last = covered(shape["left"], shape["right"])
        if first > last:
            continue
        hits += 1
        if hits > SHOWN:
            continue
        where = f"{shape['owner']} {LAYER} {shape['text']} (line {shape['line']})"
        if first == last:
            fail(f"{where} covers the reserved track x = {um(FIRST_TRACK + first * TRACK_STEP)} um")
        else:
            fail(f"{where} covers {last - first + 1} reserved tracks, x = {um(FIRST_TRACK + first * TRACK_STEP)} "
                 f"to {um(FIRST_TRACK + last * TRACK_STEP)} um")
    if hits > SHOWN:
        fail(f"and {hits - SHOWN} more {LAYER} shapes on reserved tracks")
    if tracks == 0:
        fail(f"{name} is too narrow to hold a reserved track")
    finish(f"{len(shapes)} {LAYER} shapes of {name} off the {tracks} reserved tracks")


if __name__ == "__main__":
    main()
