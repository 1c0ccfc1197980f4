# ============================================================================
# common.py : shared helpers of the document table generators
# ============================================================================

import pathlib
import re
import textwrap


class TableError(Exception):
    pass


def simple_table(header, rows):
    """Lay out a reStructuredText simple table. header is a list of lines,
    each a list of cells; the first column of a continuation line is empty."""
    lines = header + rows
    widths = [max(len(str(line[column])) for line in lines) for column in range(len(header[0]))]
    for line in lines:
        if len(line) != len(widths):
            raise TableError(f"row of {len(line)} cells in a table of {len(widths)} columns: {line}")
    for row in rows:
        if not str(row[0]):
            raise TableError(f"table row with an empty first cell: {row}")

    def layout(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    rule = "  ".join("=" * width for width in widths)
    return "\n".join([rule] + [layout(line) for line in header] + [rule] + [layout(row) for row in rows] + [rule])


def replace_block(path, name, text):
    """Put text between the markers of a generated block of a document."""
    path = pathlib.Path(path)
    document = path.read_text()
    begin = f".. generated {name} begin\n"
    end = f".. generated {name} end\n"
    pattern = re.compile(re.escape(begin) + r".*?" + re.escape(end), re.DOTALL)
    if len(pattern.findall(document)) != 1:
        raise TableError(f"{path} must hold exactly one block '{name}' between its markers")
    # Prose lines are wrapped; table lines hold runs of spaces and stay as laid out
    lines = []
    for line in text.strip("\n").split("\n"):
        if len(line) > 78 and "  " not in line:
            lines.extend(textwrap.wrap(line, 78, break_long_words=False, break_on_hyphens=False))
        else:
            lines.append(line)
    block = begin + "\n" + "\n".join(lines) + "\n\n" + end
    path.write_text(pattern.sub(lambda match: block, document))


def slack(value):
    if value == "none":
        return "no path"
    number = float(value)
    return f"{number:+.1f}"
