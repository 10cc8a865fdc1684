"""Register ring segment: threshold defaults and counter rules."""

# threshold fields: low bit, width, value after a ring reset
THRESHOLDS = {
    "erase_threshold": (0, 2, 1),
    "enter_count": (2, 4, 2),
    "miss_limit": (6, 4, 2),
    "uncorr_limit": (10, 6, 8),
}

# counter fields: low bit, width, whether the count stops at its top value
COUNTERS = {
    "codewords": (16, 24, False),
    "uncorrectable": (40, 16, False),
    "corrected_bytes": (56, 24, False),
    "sync_losses": (80, 8, True),
    "sfc_mismatches": (88, 8, True),
}


def default_thresholds():
    """Bits 15 to 0 of the segment after a ring reset."""
    word = 0
    for low, _, value in THRESHOLDS.values():
        word |= value << low
    return word


def field(segment, name):
    low, width, _ = {**THRESHOLDS, **COUNTERS}[name]
    return segment >> low & ((1 << width) - 1)


def count(name, value, events=1):
    """A counter after a number of events."""
    _, width, saturating = COUNTERS[name]
    top = (1 << width) - 1
    if saturating:
        return min(value + events, top)
    return (value + events) & top
