"""The project's own rows of the open-item list (tb/pending): a key without a colon, then the reason.

Rows whose key holds a colon are sign-off's, and are left to it. A check hands every item that it
judged to judge(), with the item's key and whether it passed: a failed item under a row is a listed
miss, a failed item under none fails the check, and a row that matches judged items of which none
failed fails the check too, since it must be removed. A * in a key stands for any text; every other
character, brackets of bus bits included, stands for itself."""

import os
import re

DEFAULT = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tb", "pending")


def read(path=DEFAULT):
    """(key, reason) of each project row; a missing list has no rows, an unreadable one stops the check."""
    if not os.path.exists(path):
        return []
    rows = []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            key, _, reason = text.partition(" ")
            if ":" in key or key == "*":
                continue
            if not reason.strip():
                raise SystemExit(f"{path}:{number}: the row {key} gives no reason")
            rows.append((key, reason.strip()))
    return rows


def matches(key, row_key):
    return re.fullmatch(".*".join(re.escape(part) for part in row_key.split("*")), key) is not None


def judge(items, rows):
    """items: (key, passed, text) of every judged item. Returns (misses, listed, stale): the failed
    items under no row, the failed items under a row with that row's key, and the rows that matched
    judged items of which none failed."""
    misses, listed = [], []
    matched, failed_under = set(), set()
    for key, passed, text in items:
        row = next((row_key for row_key, _ in rows if matches(key, row_key)), None)
        if row is not None:
            matched.add(row)
        if passed:
            continue
        if row is None:
            misses.append(text)
        else:
            failed_under.add(row)
            listed.append((row, text))
    stale = [row_key for row_key, _ in rows if row_key in matched and row_key not in failed_under]
    return misses, listed, stale


def verdict(misses, listed, stale):
    """Prints the listed misses and stale rows, and the last line: PASS, OPEN (every miss is listed,
    exit 0) or FAIL."""
    for row, text in listed:
        print(f"listed: {text} (tb/pending {row})")
    for row in stale:
        print(f"miss: the tb/pending row {row} matches no failed item and must be removed")
    if misses or stale:
        print("FAIL")
        return 1
    print("OPEN" if listed else "PASS")
    return 0
