#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# def_digest.py
# Item digests of a DEF, and their compare
# ----------------------------------------------------------------------------
"""Write a digest of a DEF, or compare a DEF with one.

The digest holds the header statements in full and, for each section, its
item count and a SHA-256 over the SHA-256 of each item in order. Each
statement of a section is an item, with its whitespace normalized. Per item the digest keeps one byte of the item's
SHA-256, and per block of 48 items a 48-bit hash, so that the compare can
name the first item that differs while the digest stays small.

compare exits 0 when the DEF matches, 1 when it differs and 2 when a file
cannot be read.
"""

import argparse
import base64
import hashlib
import re
import sys
from array import array
from itertools import islice
from pathlib import Path

FORMAT = "def-digest 1"
BLOCK = 48
BLOCK_HASH_BYTES = 6

SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS",
            "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS",
            "SCANCHAINS", "GROUPS"}
LISTS = {"ROW", "TRACKS", "GCELLGRID"}
QUOTED = re.compile(r'"[^"]*"|[^\s"]+')


class Unreadable(Exception):
    pass


class Section:
    def __init__(self, name, declared, line):
        self.name = name
        self.declared = declared
        self.line = line
        self.count = 0
        self.short = bytearray()
        self.blocks = []
        self.lines = array("L")
        self.hash = hashlib.sha256()
        self.block = hashlib.sha256()
        self.closed = False

    def add(self, text, line):
        item = hashlib.sha256(text.encode("latin-1")).digest()
        self.short.append(item[0])
        self.lines.append(line)
        self.hash.update(item)
        self.block.update(item)
        self.count += 1
        if self.count % BLOCK == 0:
            self.blocks.append(self.block.digest()[:BLOCK_HASH_BYTES])
            self.block = hashlib.sha256()

    def close(self):
        if self.count % BLOCK:
            self.blocks.append(self.block.digest()[:BLOCK_HASH_BYTES])
        self.closed = True


class Layout:
    """Header statements and sections of one DEF, in file order."""

    def __init__(self):
        self.statements = []
        self.sections = {}
        self.complete = False
        self.errors = []
        self.last_line = 0


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------
def tokens_of(line):
    if '"' not in line and "#" not in line:
        return line.split()
    tokens = []
    for token in QUOTED.findall(line):
        if token.startswith("#"):
            break
        tokens.append(token)
    return tokens


def read_def(path):
    layout = Layout()
    section = None
    pending = []
    start = 0
    closing = None

    def item_section(name, line):
        if name not in layout.sections:
            layout.sections[name] = Section(name, None, line)
        return layout.sections[name]

    try:
        handle = open(path, encoding="latin-1")
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")

    try:
        with handle:
            number = 0
            for number, line in enumerate(handle, 1):
                tokens = tokens_of(line)
                if not tokens:
                    continue

                # Routing and port lines inside a statement
                if pending and ";" not in tokens:
                    pending.extend(tokens)
                    continue

                for token in tokens:
                    if layout.complete:
                        layout.errors.append(f"line {number}: text after END DESIGN")
                        return layout
                    if closing:
                        if token != closing:
                            layout.errors.append(f"line {number}: END {token} where END {closing} was expected")
                            return layout
                        if section:
                            section.close()
                            if section.declared is not None and section.declared != section.count:
                                layout.errors.append(f"{section.name} declares {section.declared:,} items "
                                                     f"and holds {section.count:,}")
                            section = None
                        else:
                            layout.complete = True
                        closing = None
                        continue
                    if not pending:
                        start = number
                        if token == "END":
                            closing = section.name if section else "DESIGN"
                            continue
                        if token == "PROPERTYDEFINITIONS" and not section:
                            section = Section(token, None, number)
                            layout.sections[token] = section
                            continue
                    pending.append(token)
                    if token != ";":
                        continue

                    # One whole statement
                    keyword = pending[0]
                    if section:
                        words = pending[1:-1] if keyword == "-" else pending[:-1]
                        section.add(" ".join(words), start)
                    elif keyword in SECTIONS and len(pending) == 3 and pending[1].isdigit():
                        if keyword in layout.sections:
                            layout.errors.append(f"line {start}: a second {keyword} section")
                            return layout
                        section = Section(keyword, int(pending[1]), start)
                        layout.sections[keyword] = section
                    elif keyword in LISTS:
                        item_section(keyword, start).add(" ".join(pending[1:-1]), start)
                    else:
                        layout.statements.append(" ".join(pending[:-1]))
                    pending = []
            layout.last_line = number

    # Sections left open by a cut or broken DEF keep their last block
    finally:
        for listed in layout.sections.values():
            if not listed.closed:
                listed.close()
        if not layout.complete and not layout.errors:
            where = f"inside {section.name} after item {section.count:,}" if section else "before END DESIGN"
            layout.errors.append(f"truncated: the DEF ends at line {layout.last_line:,} {where}")
    return layout


def statement_at(path, line):
    """The normalized text of the statement that starts at a line."""
    words = []
    with open(path, encoding="latin-1") as handle:
        for text in islice(handle, line - 1, None):
            tokens = tokens_of(text)
            if ";" in tokens:
                words.extend(tokens[:tokens.index(";") + 1])
                break
            words.extend(tokens)
    return " ".join(words)


# ----------------------------------------------------------------------------
# Digest file
# ----------------------------------------------------------------------------
def encode(data):
    return base64.b64encode(bytes(data)).decode("ascii")


def write_digest(def_path, out_path, source, origin):
    layout = read_def(def_path)
    if layout.errors:
        raise Unreadable(f"{def_path}: {layout.errors[0]}")
    name = Path(out_path).name
    rule = "# " + "-" * 76
    lines = [rule,
             f"# {name}",
             f"# Item digest of {source}",
             rule,
             f"# Generated by scripts/def_digest.py from {source}",
             f"# of {origin}.",
             "# Each items line holds one byte of SHA-256 per statement, in DEF order,",
             f"# for {BLOCK} statements, then the 48-bit hash of those statements.",
             "",
             FORMAT,
             f"source {source}"]
    lines += [f"statement {text}" for text in layout.statements]
    for section in layout.sections.values():
        lines.append(f"section {section.name} {section.count} {section.hash.hexdigest()}")
    for section in layout.sections.values():
        lines.append(f"items {section.name}")
        for index, block_hash in enumerate(section.blocks):
            short = section.short[index * BLOCK:(index + 1) * BLOCK]
            lines.append(f"{encode(short)} {encode(block_hash)}")
    try:
        Path(out_path).write_text("\n".join(lines) + "\n")
    except OSError as error:
        raise Unreadable(f"cannot write {out_path}: {error.strerror}")
    counts = ", ".join(f"{section.name} {section.count:,}" for section in layout.sections.values())
    print(f"def_digest: wrote {out_path} from {def_path} ({counts})")


class Digest:
    def __init__(self):
        self.source = None
        self.statements = []
        self.sections = {}


def read_digest(path):
    try:
        text = Path(path).read_text(encoding="latin-1")
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    digest = Digest()
    current = None
    lines = [line for line in text.splitlines() if line and not line.startswith("#")]
    if not lines or lines[0] != FORMAT:
        raise Unreadable(f"{path} is not a DEF digest ({FORMAT})")
    try:
        for line in lines[1:]:
            kind, _, rest = line.partition(" ")
            if kind == "source":
                digest.source = rest
            elif kind == "statement":
                digest.statements.append(rest)
            elif kind == "section":
                name, count, full = rest.split()
                digest.sections[name] = {"count": int(count), "hash": full, "short": bytearray(), "blocks": []}
            elif kind == "items":
                current = digest.sections[rest]
            else:
                short, block_hash = line.split()
                current["short"] += base64.b64decode(short, validate=True)
                current["blocks"].append(base64.b64decode(block_hash, validate=True))
    except (ValueError, KeyError, TypeError) as error:
        raise Unreadable(f"{path} is malformed near '{line[:60]}': {error}")
    for name, section in digest.sections.items():
        if len(section["short"]) != section["count"] or len(section["blocks"]) != -(-section["count"] // BLOCK):
            raise Unreadable(f"{path}: the items of {name} do not match its count")
    return digest


# ----------------------------------------------------------------------------
# Compare
# ----------------------------------------------------------------------------
def first_difference(section, expected):
    """Index of the first differing item, and whether its own hash shows it."""
    blocks = min(len(section.blocks), len(expected["blocks"]))
    for block in range(blocks):
        if section.blocks[block] == expected["blocks"][block]:
            continue
        low = block * BLOCK
        high = min(low + BLOCK, section.count, expected["count"])
        for index in range(low, high):
            if section.short[index] != expected["short"][index]:
                return index, True
        if high < low + BLOCK and section.count != expected["count"]:
            return high, True
        return low, False
    return min(section.count, expected["count"]), True


def shifted(longer, shorter, index, offset, span=16):
    """Whether the items after index match one place earlier in the other list."""
    span = min(span, len(longer) - index - offset, len(shorter) - index)
    return span >= 4 and longer[index + offset:index + offset + span] == shorter[index:index + span]


def excerpt(text, width=150):
    return text if len(text) <= width else text[:width].rstrip() + " ..."


def describe(def_path, section, expected):
    """One line on the first differing item of a section, and detail lines."""
    index, exact = first_difference(section, expected)
    counts = f"{section.count:,} items, digest {expected['count']:,}"
    if index >= section.count and index >= expected["count"]:
        return (f"{section.name} differs, though the hash of every block matches ({counts})", [])
    if index >= section.count:
        return (f"{section.name} item {index + 1:,} is missing from the DEF ({counts})", [])
    text = statement_at(def_path, section.lines[index])
    name = text.split()[1] if text.startswith("- ") else text.split()[0]
    detail = [f"  DEF line {section.lines[index]:,}: {excerpt(text)}"]
    if index >= expected["count"]:
        head = f"{section.name} item {index + 1:,} {name} is not in the digest ({counts})"
    elif shifted(section.short, expected["short"], index, 1):
        head = (f"{section.name} item {index + 1:,} {name} is not in the digest, and the DEF's items after it "
                f"match the digest's from item {index + 1:,} ({counts})")
    elif shifted(expected["short"], section.short, index, 1):
        head = (f"{section.name} item {index + 1:,} of the digest is missing, and the DEF's items from "
                f"item {index + 1:,} ({name}) match the digest's from item {index + 2:,} ({counts})")
    elif exact:
        head = f"{section.name} item {index + 1:,} {name} differs ({counts})"
        detail.append(f"  item hash {section.short[index]:02x} in the DEF, {expected['short'][index]:02x} in the digest")
    else:
        last = min(index + BLOCK, section.count)
        head = (f"{section.name} items {index + 1:,} to {last:,} differ, though the hash of each "
                f"item matches ({counts})")
    return head, detail


def compare(digest_path, def_path):
    digest = read_digest(digest_path)
    if not Path(def_path).is_file():
        raise Unreadable(f"no DEF at {def_path}")
    layout = read_def(def_path)
    label = f"{def_path} against {digest_path}"
    findings = []

    if layout.errors:
        findings.append((layout.errors[0], []))

    # Header statements
    for index in range(max(len(digest.statements), len(layout.statements))):
        have = layout.statements[index] if index < len(layout.statements) else "(none)"
        want = digest.statements[index] if index < len(digest.statements) else "(none)"
        if have != want:
            findings.append((f"header statement {index + 1} is '{excerpt(have, 80)}', "
                             f"digest has '{excerpt(want, 80)}'", []))
            break

    # Sections, in the digest's order
    names = list(digest.sections)
    extra = [name for name in layout.sections if name not in digest.sections]
    for name in names:
        expected = digest.sections[name]
        section = layout.sections.get(name)
        if section is None:
            findings.append((f"section {name} is missing from the DEF (digest count {expected['count']:,})", []))
        elif section.hash.hexdigest() != expected["hash"] or section.count != expected["count"]:
            findings.append(describe(def_path, section, expected))
        elif section.short != expected["short"] or section.blocks != expected["blocks"]:
            raise Unreadable(f"{digest_path}: the item hashes of {name} disagree with its SHA-256")
    if extra:
        findings.append((f"section {', '.join(extra)} is not in the digest", []))
    common = [name for name in layout.sections if name in digest.sections]
    if common != [name for name in names if name in layout.sections]:
        findings.append((f"sections are in the order {' '.join(common)}, digest has {' '.join(names)}", []))

    if not findings:
        counts = ", ".join(f"{name} {section.count:,}" for name, section in layout.sections.items())
        print(f"PASS {label}: {counts}")
        return 0

    head, detail = findings[0]
    print(f"FAIL {label}: {head}")
    for line in detail:
        print(line)
    for head, _ in findings[1:]:
        print(f"  also: {head}")
    return 1


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write", help="write the digest of a DEF")
    write.add_argument("def_file", metavar="DEF")
    write.add_argument("out", metavar="OUT")
    write.add_argument("--source", help="the DEF's name in the banner (default: level folder and file name)")
    write.add_argument("--origin", default="a build", help="the build that the DEF comes from, for the banner")
    check = commands.add_parser("compare", help="compare a DEF with a digest")
    check.add_argument("digest", metavar="DIGEST")
    check.add_argument("def_file", metavar="DEF")
    args = parser.parse_args()

    try:
        if args.command == "write":
            path = Path(args.def_file)
            write_digest(path, args.out, args.source or f"{path.parent.name}/{path.name}", args.origin)
            return 0
        return compare(args.digest, args.def_file)
    except Unreadable as error:
        print(f"FAIL def_digest: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
