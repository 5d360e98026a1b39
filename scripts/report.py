"""Result tables and the verdict line that every check script ends with."""

import sys


def table(headers, rows):
    cells = [[str(value) for value in row] for row in rows]
    widths = [max([len(header)] + [len(row[column]) for row in cells]) for column, header in enumerate(headers)]
    print("  ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip())
    for row in cells:
        print("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())


def finish(failures, notes=()):
    for note in notes:
        print(f"note: {note}")
    for failure in failures:
        print(f"miss: {failure}")
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


def stop(message):
    """A check that cannot run fails."""
    print(f"miss: {message}")
    print("FAIL")
    sys.exit(1)
