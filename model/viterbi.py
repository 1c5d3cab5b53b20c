# =============================================================================
# viterbi.py : convolutional codes and Viterbi decoders
# =============================================================================

GENERATORS = {3: (0o2, 0o5), 7: (0o133, 0o171)}

METRIC_MASK = 0xFFF
METRIC_SIGN = 0x800
START_OFFSET = 512
MARGIN_LIMIT = 255
BLOCK_STEPS = 256
ALL_STATES = 64


def parity(value):
    return bin(value).count("1") & 1


def distance(value, bit):
    return value + 32 if bit else 31 - value


def signed12(value):
    value &= METRIC_MASK
    return value - 4096 if value & METRIC_SIGN else value


# -----------------------------------------------------------------------------
# Code tables
# -----------------------------------------------------------------------------

class Code:
    def __init__(self, constraint):
        self.constraint = constraint
        self.states = 1 << (constraint - 1)
        self.mask = self.states - 1
        g0, g1 = GENERATORS[constraint]
        self.output = [(parity(r & g0), parity(r & g1))
                       for r in range(1 << constraint)]

        # predecessors and branch labels of each next state
        self.branches = []
        for state in range(self.states):
            register0 = state << 1
            register1 = register0 | 1
            c00, c01 = self.output[register0]
            c10, c11 = self.output[register1]
            self.branches.append((register0 & self.mask, 2 * c00 + c01,
                                  register1 & self.mask, 2 * c10 + c11))

    def encode(self, bits):
        state = 0
        coded = []
        for bit in bits:
            register = (bit << (self.constraint - 1)) | state
            coded.append(self.output[register])
            state = register >> 1
        return coded


CODES = {k: Code(k) for k in GENERATORS}


def branch_metrics(soft0, soft1):
    """Indexed by 2 c0 + c1."""
    return [distance(soft0, 0) + distance(soft1, 0),
            distance(soft0, 0) + distance(soft1, 1),
            distance(soft0, 1) + distance(soft1, 0),
            distance(soft0, 1) + distance(soft1, 1)]


# -----------------------------------------------------------------------------
# Add, compare, select
# -----------------------------------------------------------------------------

def acs_step(code, metrics, soft0, soft1, new_metrics, margins):
    """Updates new_metrics and margins for the code's states and returns the
    decision word."""
    bm = branch_metrics(soft0, soft1)
    decisions = 0
    for state, (p0, i0, p1, i1) in enumerate(code.branches):
        m0 = (metrics[p0] + bm[i0]) & METRIC_MASK
        m1 = (metrics[p1] + bm[i1]) & METRIC_MASK
        diff = (m0 - m1) & METRIC_MASK
        if diff & METRIC_SIGN:
            diff -= 4096
        if diff > 0:
            new_metrics[state] = m1
            decisions |= 1 << state
        else:
            new_metrics[state] = m0
        magnitude = -diff if diff < 0 else diff
        margins[state] = magnitude if magnitude < MARGIN_LIMIT else MARGIN_LIMIT
    return decisions


def best_state(metrics, valid):
    """Lowest-numbered state of the first `valid` whose metric is not greater
    than any other, by the sign of the 12-bit difference."""
    best = 0
    best_metric = metrics[0]
    for state in range(1, valid):
        if (metrics[state] - best_metric) & METRIC_SIGN:
            best = state
            best_metric = metrics[state]
    return best


def start_metrics():
    return [0] + [START_OFFSET] * (ALL_STATES - 1)


# -----------------------------------------------------------------------------
# Traceback
# -----------------------------------------------------------------------------

def trace(code, decisions, first, last, state):
    """Traces steps last down to first from state; returns the bits u(t) in
    step order and the state before step first."""
    top = code.constraint - 2
    bits = [0] * (last - first + 1)
    for t in range(last, first - 1, -1):
        bits[t - first] = (state >> top) & 1
        state = ((state << 1) & code.mask) | ((decisions[t] >> state) & 1)
    return bits, state


def block_traceback(code, decisions):
    steps = len(decisions)
    blocks = (steps + BLOCK_STEPS - 1) // BLOCK_STEPS
    bits = [0] * steps
    for k in range(blocks):
        first = k * BLOCK_STEPS
        last = min(first + BLOCK_STEPS, steps) - 1
        if k == blocks - 1:
            start = 0
        else:
            merge_first = last + 1
            merge_last = min(merge_first + BLOCK_STEPS, steps) - 1
            _, start = trace(code, decisions, merge_first, merge_last, 0)
        bits[first:last + 1], _ = trace(code, decisions, first, last, start)
    return bits


# -----------------------------------------------------------------------------
# Payload Viterbi
# -----------------------------------------------------------------------------

class PayloadViterbi:
    """Keeps all 64 units' metrics and margins between frames, as the array
    does. The fault switches exist to show that a case detects the broken
    rule: stale_states lets gated units enter the best-state search, and
    margin_lag sets the bit that a step's margin is credited to."""

    def __init__(self, stale_states=False, margin_lag=None):
        self.metrics = start_metrics()
        self.margins = [MARGIN_LIMIT] * ALL_STATES
        self.stale_states = stale_states
        self.margin_lag = margin_lag

    def decode(self, constraint, soft_pairs):
        code = CODES[constraint]
        states = code.states
        init = start_metrics()
        self.metrics[:states] = init[:states]
        metrics = self.metrics
        margins = self.margins
        new_metrics = list(metrics)
        valid = ALL_STATES if self.stale_states else states

        decisions = []
        step_margins = []
        for soft0, soft1 in soft_pairs:
            decisions.append(acs_step(code, metrics, soft0, soft1,
                                      new_metrics, margins))
            metrics[:states] = new_metrics[:states]
            step_margins.append(margins[best_state(metrics, valid)])

        lag = constraint - 1 if self.margin_lag is None else self.margin_lag
        bit_margins = step_margins[lag:] + [MARGIN_LIMIT] * lag
        return block_traceback(code, decisions), bit_margins


# -----------------------------------------------------------------------------
# Header Viterbi
# -----------------------------------------------------------------------------

def decode_header(soft_pairs):
    """K=3 decode of the 21 PHR steps. The survivor of state 0 after the
    last step equals a traceback from state 0, so it is modelled as one."""
    code = CODES[3]
    metrics = start_metrics()[:code.states]
    new_metrics = list(metrics)
    margins = [0] * code.states
    decisions = []
    for soft0, soft1 in soft_pairs:
        decisions.append(acs_step(code, metrics, soft0, soft1,
                                  new_metrics, margins))
        metrics[:] = new_metrics
    bits, _ = trace(code, decisions, 0, len(decisions) - 1, 0)
    return bits
