#!/usr/bin/env python3
"""Parse every page under doc/ with docutils and fail on any warning or error, and check the SECDED table of the
formats page against rtl/common/secded_pkg.sv.

With --secded PAGE, check only the SECDED table of PAGE.
"""
import argparse
import glob
import io
import re
import sys

import docutils.core
from docutils.parsers.rst import Directive, directives, roles
from docutils import nodes


class TocTree(Directive):
    has_content = True
    option_spec = {"maxdepth": directives.unchanged}

    def run(self):
        return []


def doc_role(name, rawtext, text, lineno, inliner, options=None, content=None):
    return [nodes.literal(rawtext, text)], []


directives.register_directive("toctree", TocTree)
roles.register_local_role("doc", doc_role)

PACKAGE = "rtl/common/secded_pkg.sv"


def package_check_bytes(path):
    """Check byte of each data bit, from CHECK_MASK (the encoder) and COLUMN (the decoder), which must agree."""
    with open(path, encoding="utf-8") as source:
        text = source.read()
    masks = re.search(r"CHECK_MASK\s*=\s*\{([^}]*)\}", text)
    column = re.search(r"COLUMN\s*=\s*\{([^}]*)\}", text)
    if not masks or not column:
        raise ValueError(f"{path}: CHECK_MASK or COLUMN not found")

    # both vectors are written most significant entry first
    rows = [int(value, 16) for value in re.findall(r"64'h([0-9a-fA-F]{16})", masks.group(1))][::-1]
    entries = [int(value, 16) for value in re.findall(r"8'h([0-9a-fA-F]{2})", column.group(1))][::-1]
    if len(rows) != 8 or len(entries) != 64:
        raise ValueError(f"{path}: {len(rows)} check masks and {len(entries)} column entries, expected 8 and 64")
    from_masks = [sum(((rows[r] >> bit) & 1) << r for r in range(8)) for bit in range(64)]
    for bit in range(64):
        if from_masks[bit] != entries[bit]:
            raise ValueError(f"{path}: data bit {bit} is 0x{from_masks[bit]:02x} in CHECK_MASK and "
                             f"0x{entries[bit]:02x} in COLUMN")
    return entries


def page_check_bytes(path):
    """Check byte of each data bit from the table headed 'Data bits' on a page."""
    with open(path, encoding="utf-8") as source:
        lines = source.read().splitlines()
    start = next((i for i, line in enumerate(lines) if re.match(r"Data bits\s+\+0\s", line)), None)
    if start is None or start < 1 or start + 1 >= len(lines) or not lines[start - 1].startswith("="):
        raise ValueError(f"{path}: no SECDED table headed 'Data bits'")
    values = {}
    for line in lines[start + 2:]:
        if line.startswith("="):
            break
        row = re.fullmatch(r"(\d+) to (\d+)((?:\s+0x[0-9a-f]{2}){8})", line.strip())
        if not row or int(row.group(2)) != int(row.group(1)) + 7 or int(row.group(1)) % 8:
            raise ValueError(f"{path}: unparsed table line '{line}'")
        for k, value in enumerate(row.group(3).split()):
            values[int(row.group(1)) + k] = int(value, 16)
    else:
        raise ValueError(f"{path}: SECDED table has no closing rule")
    if sorted(values) != list(range(64)):
        raise ValueError(f"{path}: SECDED table gives {len(values)} data bits, expected 0 to 63")
    return [values[bit] for bit in range(64)]


def check_secded(page):
    try:
        expected = package_check_bytes(PACKAGE)
        found = page_check_bytes(page)
    except (OSError, ValueError) as error:
        print(f"secded table: {error}")
        return False
    wrong = [bit for bit in range(64) if found[bit] != expected[bit]]
    for bit in wrong:
        print(f"secded table: data bit {bit} is 0x{found[bit]:02x} in {page} and 0x{expected[bit]:02x} in {PACKAGE}")
    if not wrong:
        print(f"secded table: 64 of 64 data bits of {page} match {PACKAGE}")
    return not wrong


parser = argparse.ArgumentParser()
parser.add_argument("--secded", metavar="PAGE", help="check only the SECDED table of PAGE")
arguments = parser.parse_args()
if arguments.secded:
    sys.exit(0 if check_secded(arguments.secded) else 1)

failures = 0
pages = sorted(glob.glob("doc/*.rst"))
for page in pages:
    stream = io.StringIO()
    with open(page, encoding="utf-8") as source:
        docutils.core.publish_doctree(source.read(), source_path=page,
                                      settings_overrides={"warning_stream": stream, "report_level": 2})
    messages = [line for line in stream.getvalue().splitlines() if line.strip()]
    if messages:
        failures += 1
        print("\n".join(messages))
print(f"{len(pages) - failures} passed, {failures} failed")
secded_ok = check_secded("doc/formats.rst")
sys.exit(1 if failures or not pages or not secded_ok else 0)
