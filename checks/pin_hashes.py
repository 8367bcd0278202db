#!/usr/bin/env python3
# Pins, pin order and outline against a release

import argparse
import hashlib
import re
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
PARTS = {
    "lef-size": "the abstract's SIZE line",
    "lef-pin-names": "the abstract's pin names in file order",
    "lef-pins": "the abstract's PIN blocks with their ports, in file order",
    "def-diearea": "the DEF's DIEAREA line",
    "def-pin-names": "the DEF's pin names in file order",
    "def-pins": "the DEF's PINS section as written",
}
NO_SEMICOLON = {"PIN", "PORT", "END", "MACRO", "OBS", "UNITS", "SITE", "PROPERTYDEFINITIONS"}


class InputError(Exception):
    pass


def digest(data):
    return hashlib.sha256(data.encode() if isinstance(data, str) else data).hexdigest()


def canonical(word):
    if re.fullmatch(r"[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?", word):
        try:
            return format(Decimal(word).normalize(), "f")
        except InvalidOperation:
            pass
    return word


# Gather the LEF's statements, with comments dropped, spacing made single and numbers written alike
def lef_statements(path):
    statements, current = [], []
    for number, line in enumerate(open(path), 1):
        words = [canonical(word) for word in line.split("#", 1)[0].split()]
        if not words:
            continue
        if not current:
            start = number
        current += words
        if current[-1] == ";" or current[0] in NO_SEMICOLON:
            statements.append((start, " ".join(current)))
            current = []
    if current:
        raise InputError(f"{path}:{start}: a statement is not closed by ';'")
    return statements


def lef_parts(path):
    statements = lef_statements(path)
    macros = [text.split() for _, text in statements if text.split()[0] == "MACRO"]
    if len(macros) != 1 or len(macros[0]) != 2:
        raise InputError(f"{path}: holds {len(macros)} MACROs, not exactly one")
    macro = macros[0][1]
    size, pins, names, pin = None, [], [], None
    inside = False
    for number, text in statements:
        words = text.split()
        if words[0] == "MACRO":
            inside = True
            continue
        if not inside:
            continue
        if words == ["END", macro]:
            inside = False
            continue
        if pin is None and words[0] == "PIN":
            if len(words) != 2:
                raise InputError(f"{path}:{number}: can't read the pin line '{text}'")
            pin = words[1]
            names.append(pin)
        if pin is not None:
            pins.append(text)
            if words == ["END", pin]:
                pin = None
        elif words[0] == "SIZE":
            if size is not None or not re.fullmatch(r"SIZE \S+ BY \S+ ;", text):
                raise InputError(f"{path}:{number}: a second or unreadable SIZE line '{text}'")
            size = text
    if inside:
        raise InputError(f"{path}: MACRO {macro} does not end")
    if pin is not None:
        raise InputError(f"{path}: PIN {pin} does not end")
    if size is None:
        raise InputError(f"{path}: MACRO {macro} has no SIZE line")
    if not names:
        raise InputError(f"{path}: MACRO {macro} has no PIN")
    return {
        "lef-size": (digest(size + "\n"), 1),
        "lef-pin-names": (digest("\n".join(names) + "\n"), len(names)),
        "lef-pins": (digest("\n".join(pins) + "\n"), len(names)),
    }


# Read the DEF's DIEAREA line and PINS section byte for byte, and stop at the section's end
def def_parts(path):
    diearea, section, names, declared = None, [], [], None
    with open(path, "rb") as handle:
        for number, raw in enumerate(handle, 1):
            words = raw.decode(errors="replace").split()
            if declared is None:
                if words[:1] == ["DIEAREA"]:
                    if diearea is not None:
                        raise InputError(f"{path}:{number}: a second DIEAREA line")
                    if not re.fullmatch(r"DIEAREA( \( -?\d+ -?\d+ \))+ ;", " ".join(words)):
                        raise InputError(f"{path}:{number}: can't read the DIEAREA line")
                    diearea = raw
                elif words[:1] == ["PINS"]:
                    if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                        raise InputError(f"{path}:{number}: can't read the line '{' '.join(words)}'")
                    declared = int(words[1])
                    section.append(raw)
                continue
            section.append(raw)
            if words == ["END", "PINS"]:
                break
            if words[:1] == ["-"]:
                if len(words) < 2:
                    raise InputError(f"{path}:{number}: a pin without a name")
                names.append(words[1])
            elif words and words[0] != "+":
                raise InputError(f"{path}:{number}: can't read the line '{' '.join(words)[:80]}' in PINS")
        else:
            if declared is None:
                raise InputError(f"{path}: no PINS section")
            raise InputError(f"{path}: the PINS section does not end")
    if diearea is None:
        raise InputError(f"{path}: no DIEAREA line before the PINS section")
    if len(names) != declared:
        raise InputError(f"{path}: PINS declares {declared} pins and holds {len(names)}")
    return {
        "def-diearea": (digest(diearea), 1),
        "def-pin-names": (digest("\n".join(names) + "\n"), len(names)),
        "def-pins": (digest(b"".join(section)), len(names)),
    }


def read_hashes(path):
    hashes = {}
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3 or not re.fullmatch(r"[0-9a-f]{64}", fields[0]) or fields[1] not in PARTS \
                or not fields[2].isdigit() or fields[1] in hashes:
            raise InputError(f"{path}:{number}: can't read the line '{line.strip()}'")
        hashes[fields[1]] = (fields[0], int(fields[2]))
    missing = [part for part in PARTS if part not in hashes]
    if missing:
        raise InputError(f"{path}: no hash of {', '.join(missing)}")
    return hashes


def main():
    parser = argparse.ArgumentParser(description="Pins, pin order and outline against a release")
    parser.add_argument("lef")
    parser.add_argument("def_file")
    parser.add_argument("--hashes", default=str(ROOT / "eco" / "release-1.6-pins.sha256"))
    parser.add_argument("--write", action="store_true", help="write the hash file from these files")
    parser.add_argument("--label", help="names the files in the hash file's comment line")
    args = parser.parse_args()

    try:
        print(f"pin hashes: reading {args.lef}", flush=True)
        found = lef_parts(args.lef)
        print(f"      {found['lef-pins'][1]} pins in the abstract")
        print(f"pin hashes: reading {args.def_file}", flush=True)
        found.update(def_parts(args.def_file))
        print(f"      {found['def-pins'][1]} pins in the DEF")
        if not args.write:
            print(f"pin hashes: reading {args.hashes}", flush=True)
            expected = read_hashes(args.hashes)
    except (OSError, InputError, UnicodeDecodeError) as error:
        print(f"pin hashes: FAIL, the check can't run: {error}")
        return 2

    if args.write:
        label = args.label or f"{args.lef} and {args.def_file}"
        with open(args.hashes, "w") as out:
            out.write(f"# Generated by checks/pin_hashes.py --write from {label}\n")
            out.write("# sha256, part, pins or lines\n")
            for part in PARTS:
                out.write(f"{found[part][0]}  {part}  {found[part][1]}\n")
        print(f"pin hashes: {len(PARTS)} hashes written to {args.hashes}")
        return 0

    differ = []
    for part, description in PARTS.items():
        ok = found[part][0] == expected[part][0]
        count = f" ({found[part][1]} here, {expected[part][1]} in the release)" if found[part][1] != expected[part][1] \
            else ""
        print(f"{'pass' if ok else 'FAIL'}  {part} {'matches' if ok else 'differs'} ({description}){count}")
        if not ok:
            differ.append(part)
    if "lef-pins" in differ and "lef-pin-names" not in differ:
        print("      the abstract's pin names and order match, so a pin's shapes or properties changed")
    if "def-pins" in differ and "def-pin-names" not in differ:
        print("      the DEF's pin names and order match, so a pin's place, shape or properties changed")
    if differ:
        print(f"pin hashes: FAIL, {', '.join(differ)} {'differs' if len(differ) == 1 else 'differ'} from {args.hashes}")
        return 1
    print(f"pin hashes: PASS, pins, pin order and outline match {args.hashes}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
