"""Overflow of each global-route round, read from the router's own log lines, for the stage table.

The router reports each round's overflow in a message of its own (GRT-9038): first for the first routes, then
once a round of rip-up and reroute. rounds(text) gives the tracks of each, in order, and raises ValueError on a
GRT-9038 line that it can't read, so that a changed message is never taken as a round with no overflow.
"""

import re

ROUND = re.compile(r"GRT-9038\] Overflow(?: of the first routes)?: (\d+) tracks on (\d+) gcell edges")


def rounds(text):
    """Tracks over capacity after each global-route round of a router log, in order."""
    tracks = []
    for line in text.splitlines():
        if "GRT-9038]" not in line:
            continue
        match = ROUND.search(line)
        if not match:
            raise ValueError(f"route_rounds: unread line: {line.strip()}")
        tracks.append(int(match.group(1)))
    return tracks
