#!/usr/bin/env python3
# ============================================================================
# antenna_compare.py : pin antenna figures of two abstracts
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

# Figures that hold for the oxide model named before them
MODEL_FIGURES = {"ANTENNAGATEAREA", "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR"}
PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY",
                  "GROUNDSENSITIVITY", "PROPERTY"}
DEFAULT_MODEL = "OXIDE1"
SUMMARY = (("ANTENNAGATEAREA", max), ("ANTENNADIFFAREA", max), ("ANTENNAPARTIALMETALAREA", sum),
           ("ANTENNAMAXAREACAR", max))


class AbstractError(Exception):
    pass


def read_figures(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise AbstractError(f"cannot read {path}: {error.strerror}") from None
    text = re.sub(r"#.*", "", text)
    macros = re.findall(r"^\s*MACRO\s+(\S+)", text, re.M)
    if len(macros) != 1:
        raise AbstractError(f"{path} holds {len(macros)} macros, not 1")

    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        if name in pins:
            raise AbstractError(f"{path}: pin {name} is given twice")
        body = re.sub(r"^\s*PORT\b.*?^\s*END\s*$", "", body, flags=re.M | re.S)
        figures = {}
        model = DEFAULT_MODEL
        for statement in body.split(";"):
            words = statement.split()
            if not words or words[0] in PIN_STATEMENTS:
                continue
            if words[0] == "ANTENNAMODEL" and len(words) == 2:
                model = words[1]
                continue
            if not words[0].startswith("ANTENNA") or len(words) not in (2, 4) or \
                    (len(words) == 4 and words[2] != "LAYER"):
                raise AbstractError(f"{path}: pin {name} holds {' '.join(words)!r}, which is not read")
            try:
                value = float(words[1])
            except ValueError:
                raise AbstractError(f"{path}: pin {name} holds {' '.join(words)!r}, which is not read") from None
            layer = words[3] if len(words) == 4 else "any"
            key = (words[0], layer, model if words[0] in MODEL_FIGURES else "")
            if key in figures:
                raise AbstractError(f"{path}: pin {name} gives {words[0]} on {layer} twice")
            figures[key] = value
        pins[name] = figures
    if not pins:
        raise AbstractError(f"{path} has no pins")
    declared = len(re.findall(r"^\s*PIN\s+\S+", text, re.M))
    if declared != len(pins):
        raise AbstractError(f"{path} names {declared} pins, of which {len(pins)} are read")
    return pins


def table(caption, headings, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(*headings, *rows)]
    rule = "   " + "  ".join("=" * width for width in widths)

    def line(cells):
        return ("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths))).rstrip()

    return [f".. table:: {caption}", "", rule, *[line(heading) for heading in headings], rule,
            *[line(row) for row in rows], rule, ""]


def natural(name):
    return [int(part) if part.isdigit() else part.lower() for part in re.split(r"(\d+)", name)]


def main():
    parser = argparse.ArgumentParser(description="compares the antenna figures of every pin of two abstracts")
    parser.add_argument("reference")
    parser.add_argument("revision")
    parser.add_argument("--highlights", type=int, default=3, help="largest changes printed per figure")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.unlink(missing_ok=True)

    failures = []
    abstracts = []
    for path in (args.reference, args.revision):
        try:
            abstracts.append(read_figures(path))
        except AbstractError as error:
            failures.append(str(error))
    if len(abstracts) == 2:
        reference, revision = abstracts
        failures += [f"pin {pin} is not in the revision" for pin in reference if pin not in revision]
        failures += [f"pin {pin} is not in the reference" for pin in revision if pin not in reference]
    if failures:
        for failure in failures:
            print(f"FAIL  {failure}")
        sys.exit(f"antenna_compare: {len(failures)} failure{'s' if len(failures) != 1 else ''}, so no report is written")

    rows = []
    changes = []
    for pin in sorted(reference, key=natural):
        figures, other = reference[pin], revision[pin]
        keys = list(figures) + [key for key in other if key not in figures]
        if not keys:
            rows.append((pin, "none", "", "", "", "", ""))
            continue
        for key in keys:
            before, after = figures.get(key), other.get(key)
            keyword, layer, model = key
            if model and model != DEFAULT_MODEL:
                layer = f"{layer}, {model}"
            difference = (after or 0.0) - (before or 0.0)
            relative = f"{100 * difference / before:+.0f}" if before else "new"
            if round(difference, 6) == 0:
                relative = "0"
            rows.append((pin, keyword, layer, "none" if before is None else f"{before:.4f}",
                         "none" if after is None else f"{after:.4f}", f"{difference:+.4f}" if round(difference, 6)
                         else "0", relative))
            changes.append((difference, before, after, pin, keyword, layer))

    summary = []
    for pin in sorted(reference, key=natural):
        cells = [pin]
        for keyword, combine in SUMMARY:
            for side in (reference[pin], revision[pin]):
                values = [value for key, value in side.items() if key[0] == keyword]
                cells.append(f"{combine(values):.4f}" if values else "none")
        summary.append(cells)

    lines = ["Pin antenna figures against the reference", "=" * 41, ""]
    lines += [f"The antenna figures of every pin of {args.revision} are compared with those of {args.reference}. "
              f"Areas are in um2, and the ANTENNAMAX figures are ratios. A change is the revision's figure less the "
              f"reference's, and none marks a figure that one abstract does not give. Gate figures hold for "
              f"{DEFAULT_MODEL} unless the layer names another model.", ""]
    lines += ["Table 1 gives four figures of each pin. Gate and diffusion area and "
              "the area ratio are the largest over the layers, and the metal area is the sum over them. "
              "Table 2 gives every figure on every layer.", ""]
    lines += table("Table 1. Antenna figures by pin",
                   [("Pin", *[name for name in ("Gate area", "Diffusion area", "Metal area", "Area ratio")
                              for _ in (0, 1)]),
                    ("\\", *["reference", "revision"] * 4)], summary)
    lines += table("Table 2. Pin antenna figures",
                   [("Pin", "Figure", "Layer", "Reference", "Revision", "Change", "Change (%)")], rows)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines))

    changed = [change for change in changes if round(change[0], 6)]
    print(f"{len(reference)} pins, {len(changes)} figures, {len(changed)} changed "
          f"on {len({change[3] for change in changed})} pins")
    for position, (keyword, _) in enumerate(SUMMARY):
        pairs = []
        for cells in summary:
            before, after = cells[1 + 2 * position], cells[2 + 2 * position]
            difference = float(after if after != "none" else 0) - float(before if before != "none" else 0)
            pairs.append((difference, cells[0], before, after))
        pairs.sort(key=lambda pair: -abs(pair[0]))
        for difference, pin, before, after in [pair for pair in pairs if round(pair[0], 6)][:args.highlights]:
            print(f"  {keyword:<24} {pin:<18} {before:>10} {after:>10} {difference:+11.4f}")
    print(f"antenna_compare: wrote {out}")


if __name__ == "__main__":
    main()
