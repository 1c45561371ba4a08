# ----------------------------------------------------------------------------
# galago_ports.py : lane readies and compute reset timing at the ports
# ----------------------------------------------------------------------------

from dataclasses import dataclass

# ============================================================================
# Lane ready
# ============================================================================

LANE_CREDITS = 8

# A beat taken at edge h that finds its tile empty counts from edge h + 4:
# tile input register, act_credit register and the top's capture register.
CREDIT_EDGES = 4


def lane_ready_after(taken, returned, lasts, tuples, ready):
    """act_ready of an enabled lane after an edge, from the counts before it.

    taken and lasts count the layer's beats and last beats taken at earlier
    edges, returned the credits captured at earlier edges, and ready is the
    ready in the cycle before the edge.
    """
    if lasts >= tuples:
        return False
    if lasts == tuples - 1 and ready:
        return False
    return LANE_CREDITS - taken + returned - int(ready) >= 1


@dataclass
class LaneEdge:
    ready: bool
    handshake: bool


def run_lane(offers, last_marks, tuples, returns_at):
    """Edges of one lane from the edge at which its ready rises.

    offers[n] is act_valid before edge n, last_marks[k] whether beat k is
    marked last, and returns_at(k, edge) the edge from which beat k's credit
    counts, or None while it has not returned.
    """
    edges = []
    ready = True
    taken = 0
    lasts = 0
    handshakes = []
    for edge, valid in enumerate(offers):
        returned = 0
        for beat, taken_at in enumerate(handshakes):
            counts_from = returns_at(beat, taken_at)
            if counts_from is not None and counts_from <= edge:
                returned += 1
        handshake = bool(valid and ready)
        ready_next = lane_ready_after(taken, returned, lasts, tuples, ready)
        edges.append(LaneEdge(ready, handshake))
        if handshake:
            handshakes.append(edge)
            lasts += int(last_marks[taken])
            taken += 1
        ready = ready_next
    return edges


def first_beat_only(beat, taken_at):
    """Credit returns of a tile that has no tuple yet."""
    return taken_at + CREDIT_EDGES if beat == 0 else None


# ============================================================================
# Compute reset event
# ============================================================================

# Two synchronizer stages, two stages that hold the top's units after the
# tiles, the unit's own reset register and the settle count
FLAG_RISE_EDGES = 3
SETTLE_CYCLES = 7
FLAG_FALL_EDGES = 2 + 2 + 1 + SETTLE_CYCLES


@dataclass
class ResetWindow:
    set_by: float
    kept_until: float
    cleared_by: float


def compute_reset_window(clk_ns, hclk_ns, settle=SETTLE_CYCLES):
    """COMPUTE_RESET bounds for the data phase of a STATUS read.

    set_by counts from edge A (rst_n first sampled low), the other two from
    edge E (rst_n first sampled high), without metastability.
    """
    fall = 2 + 2 + 1 + settle
    return ResetWindow(set_by=FLAG_RISE_EDGES * clk_ns + 2 * hclk_ns,
                       kept_until=fall * clk_ns + hclk_ns,
                       cleared_by=fall * clk_ns + 2 * hclk_ns)


def acknowledge_in_time(low_cycles, clk_ns, hclk_ns, metastable=True):
    """Whether the fabric side's acknowledge is seen by edge E + 12.

    The flag is set at A + 3, passes two hclk stages and the acknowledge
    register, and returns through two clk stages; each synchronizer may take
    one more cycle when its first stage goes metastable.
    """
    extra = 1 if metastable else 0
    seen = FLAG_RISE_EDGES * clk_ns + (3 + extra) * hclk_ns + (2 + extra) * clk_ns
    return seen <= (low_cycles + FLAG_FALL_EDGES - 1) * clk_ns
