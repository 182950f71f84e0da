# ============================================================================
# pending.py
# Open items of the project's own checks
# ============================================================================

import os

PENDING = os.path.join(os.path.dirname(__file__), "..", "signoff", "pending")


def listed_keys(path=PENDING):
    """Keys without a colon in the pending list: misses of the project's own checks."""
    keys = set()
    if not os.path.exists(path):
        return keys
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and not fields[0].startswith("#") and ":" not in fields[0]:
                keys.add(fields[0])
    return keys
