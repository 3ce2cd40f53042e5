"""Read one column back from a list-table that a runs/ generator wrote.

The excerpt tables under runs/ are reStructuredText list-tables with one
header row. A later record can carry an earlier run's column without that
run's build: column(path, header) gives {row label: cell text} for the
column whose header is exactly the given text, and fails on a table that
lacks it or is cut short.
"""
from pathlib import Path


def rows(path):
    """The table's rows, header first, each a list of cell texts."""
    table = []
    for line in Path(path).read_text().splitlines():
        if line.startswith("   * - "):
            table.append([line[len("   * - "):].strip()])
        elif line.startswith("     - ") and table:
            table[-1].append(line[len("     - "):].strip())
        elif line.startswith("       ") and table and line.strip():
            table[-1][-1] += " " + line.strip()
    if len(table) < 2:
        raise SystemExit(f"{path}: no list-table with a header row and data")
    width = len(table[0])
    for row in table[1:]:
        if len(row) != width:
            raise SystemExit(f"{path}: row '{row[0]}' has {len(row)} cells, not {width}")
    return table


def column(path, header):
    """{row label: cell} of the column named header."""
    table = rows(path)
    if header not in table[0]:
        raise SystemExit(f"{path}: no column '{header}' (columns: {', '.join(table[0][1:])})")
    index = table[0].index(header)
    return {row[0]: row[index] for row in table[1:]}
