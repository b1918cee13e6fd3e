"""Sample-level reference model of Nzega-PIMC, in integers throughout."""

import re
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np


def _package_constant(name):
    """A constant of the RTL package, which sets the design's size."""
    package = Path(__file__).resolve().parent.parent / "rtl" / "common" / "pimc_pkg.sv"
    found = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", package.read_text())
    if not found:
        raise RuntimeError(f"{name} not found in {package}")
    return int(found.group(1))


NTERMS = _package_constant("NTERMS")
PHASES = 64
TAPS = 4
FIR_TAPS = 3
BLOCK_LENGTH = 1024
CAPTURE_LENGTH = 256
DELAY_GRADIENT_STEP = 4
CAPTURE_OFFSET = 3
HISTORY_MARGIN = 5
DELAY_MAX = 252 * 2**14 + 63 * 2**8
DEFAULT_LOOP_OFFSET = 10

CFG_CORRECT = 1
CFG_COEF_ADAPT = 2
CFG_DELAY_ADAPT = 4


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(value, low, high)


def signed(value, bits):
    value = np.asarray(value, dtype=np.int64) & ((1 << bits) - 1)
    return np.where(value >= (1 << (bits - 1)), value - (1 << bits), value)


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def pack_iq(i_part, q_part):
    i_part = np.asarray(i_part, dtype=np.int64) & 0xFFFF
    q_part = np.asarray(q_part, dtype=np.int64) & 0xFFFF
    return (i_part << 16) | q_part


def delay_fields(delay_word):
    return delay_word >> 14, (delay_word >> 8) & 63


# basis generation

def basis_terms(tx_words, shifts):
    """Basis terms of one transmit stream, shape (samples, NTERMS, 2)."""
    words = np.asarray(tx_words, dtype=np.int64)
    i_part = signed(words >> 20, 12)
    q_part = signed(words >> 4, 12)

    power = i_part * i_part + q_part * q_part
    m1 = power >> 11
    m2 = (m1 * m1) >> 11
    m3 = (m2 * m1) >> 11
    m4 = (m2 * m2) >> 11
    magnitudes = [m1, m2, m3, m4]

    terms = np.zeros((len(words), NTERMS, 2), dtype=np.int64)
    for t in range(NTERMS):
        s = shifts[t]
        m = magnitudes[t]
        terms[:, t, 0] = saturate((i_part * m + (1 << (10 + s))) >> (11 + s), 12)
        terms[:, t, 1] = saturate((q_part * m + (1 << (10 + s))) >> (11 + s), 12)
    return terms


# tap tables

@dataclass
class TapTables:
    interp: np.ndarray
    deriv: np.ndarray

    def register_words(self):
        """(address, data) pairs that load both tables."""
        writes = []
        for base, table in ((0x1000, self.interp), (0x1200, self.deriv)):
            for p in range(PHASES):
                taps = [int(v) & 0xFFFF for v in table[p]]
                writes.append((base + 8 * p, (taps[1] << 16) | taps[0]))
                writes.append((base + 8 * p + 4, (taps[3] << 16) | taps[2]))
        return writes


def lagrange_tables():
    """Cubic Lagrange interpolator and its derivative in Q1.14.

    Phase p interpolates at 1 + p/64 samples behind the integer delay, so the
    four taps straddle the point and phase 32 sits at the centre.
    """
    interp = np.zeros((PHASES, TAPS), dtype=np.int64)
    deriv = np.zeros((PHASES, TAPS), dtype=np.int64)
    nodes = range(TAPS)
    for p in range(PHASES):
        d = 1.0 + p / PHASES
        for u in nodes:
            others = [k for k in nodes if k != u]
            scale = np.prod([u - k for k in others])
            value = np.prod([d - k for k in others]) / scale
            slope = 0.0
            for skip in others:
                slope += np.prod([d - k for k in others if k != skip]) / scale
            interp[p, u] = int(np.round(value * 2**14))
            deriv[p, u] = int(np.round(slope * 2**14))
    return TapTables(saturate(interp, 16), saturate(deriv, 16))


# branch configuration and history of one run

@dataclass
class BranchConfig:
    cfg: int = 0
    delay: int = 0
    step: int = 0
    coef: np.ndarray = field(default_factory=lambda: np.zeros((NTERMS, FIR_TAPS, 2), dtype=np.int64))

    def copy(self):
        return BranchConfig(self.cfg, self.delay, self.step, self.coef.copy())

    def register_words(self, branch):
        base = 0x8000 + 0x1000 * branch
        writes = [(base + 0x004, self.delay), (base + 0x008, self.step)]
        for k in range(NTERMS):
            for m in range(FIR_TAPS):
                word = int(pack_iq(self.coef[k, m, 0], self.coef[k, m, 1]))
                writes.append((base + 0x100 + 4 * (3 * k + m), word))
        writes.append((base + 0x000, self.cfg))
        return writes


@dataclass
class Interval:
    """A stretch of forwarded transmit indices [start, end) of one branch.

    start is 0 after a chip reset and R after a restart. config, when given,
    is loaded at start (chip reset, soft reset, or a reconfiguration made
    just before a stop); otherwise the held delay and coefficients carry on.
    The margins widen the range over which candidate corrections are given,
    for receive samples whose fate depends on where S or R fell.
    """
    start: int
    end: int
    loop_offset: int = DEFAULT_LOOP_OFFSET
    config: BranchConfig = None
    margin_before: int = 0
    margin_after: int = 0


@dataclass
class BlockRecord:
    boundary: int
    valid: bool
    delay_gradient: int = 0
    delay_after: int = 0
    applied_at: int = None


@dataclass
class BranchResult:
    out: np.ndarray
    corrected: np.ndarray
    partition: np.ndarray
    candidate: np.ndarray
    candidate_valid: np.ndarray
    held: list
    blocks: list
    updates: int
    underrun: bool
    skipped: bool


def _interpolate(history, start, stop, delay, taps):
    """sat_12 of the 4-tap sum over history for indices [start, stop)."""
    index = np.arange(start, stop)
    total = np.zeros((stop - start, history.shape[1], 2), dtype=np.int64)
    for u in range(TAPS):
        source = np.maximum(index - delay - u, 0)
        total += int(taps[u]) * history[source]
    return saturate((total + (1 << 13)) >> 14, 12)


def _fir(values, coef, start, stop):
    """sat_16 of the complex 3-tap FIR sum over all terms, for [start, stop)."""
    index = np.arange(start, stop)
    real = np.zeros(stop - start, dtype=np.int64)
    imag = np.zeros(stop - start, dtype=np.int64)
    for t in range(values.shape[1]):
        for m in range(FIR_TAPS):
            source = np.maximum(index - m, 0)
            b_i = values[source, t, 0]
            b_q = values[source, t, 1]
            c_i = int(coef[t, m, 0])
            c_q = int(coef[t, m, 1])
            real += b_i * c_i - b_q * c_q
            imag += b_i * c_q + b_q * c_i
    result = np.stack([real, imag], axis=-1)
    return saturate((result + (1 << 10)) >> 11, 16)


def _gradient(snapshot, error):
    """G[t][m] = sum over a = m..255 of conj(b_t[a - m]) * e[a]."""
    nterms = snapshot.shape[1]
    gradient = np.zeros((nterms, FIR_TAPS, 2), dtype=np.int64)
    for t in range(nterms):
        for m in range(FIR_TAPS):
            b_i = snapshot[: CAPTURE_LENGTH - m, t, 0]
            b_q = snapshot[: CAPTURE_LENGTH - m, t, 1]
            e_i = error[m:, 0]
            e_q = error[m:, 1]
            gradient[t, m, 0] = int(np.sum(b_i * e_i + b_q * e_q))
            gradient[t, m, 1] = int(np.sum(b_i * e_q - b_q * e_i))
    return gradient


def _update(state, gradient, delay_gradient):
    coef_shift = state.step & 0x1F
    delay_shift = (state.step >> 8) & 0x1F
    coef = state.coef.copy()
    delay = state.delay
    if state.cfg & CFG_COEF_ADAPT:
        for index in np.ndindex(coef.shape):
            step = round_shift(int(gradient[index]), coef_shift)
            coef[index] = saturate(int(state.coef[index]) + step, 16)
    if state.cfg & CFG_DELAY_ADAPT:
        delay = int(np.clip(state.delay + round_shift(delay_gradient, delay_shift), 0, DELAY_MAX))
    return coef, delay


def first_boundary(start, delay_word):
    """First block boundary at or after start with D + 5 samples written before it."""
    delay, _ = delay_fields(delay_word)
    boundary = -(-max(start, 0) // BLOCK_LENGTH) * BLOCK_LENGTH
    while boundary - start < delay + HISTORY_MARGIN:
        boundary += BLOCK_LENGTH
    return boundary


def simulate_branch(basis, rx, taps, intervals, nterms=NTERMS):
    """Outputs of one branch for every receive sample.

    basis holds the source stream's terms (samples, NTERMS, 2) and rx the
    receive samples (samples, 2). Receive sample n reaches the partition when
    n - L lies in a forwarded interval; all others pass the bypass unchanged.
    """
    length = len(rx)
    basis = basis[:, :nterms, :]
    out = rx.copy()
    corrected = np.zeros(length, dtype=bool)
    partition = np.zeros(length, dtype=bool)
    candidate = rx.copy()
    candidate_valid = np.zeros(length, dtype=bool)
    held = []
    blocks = []
    updates = 0
    underrun = False
    skipped = False

    state = BranchConfig()
    for interval in intervals:
        if interval.config is not None:
            state = interval.config.copy()
        state.coef = state.coef[:nterms]
        start = interval.start
        end = min(interval.end, length)
        loop = interval.loop_offset
        low = max(start - interval.margin_before, 0)
        high = min(end + interval.margin_after, length)

        b = np.zeros((length, nterms, 2), dtype=np.int64)
        bd = np.zeros((length, nterms, 2), dtype=np.int64)
        yhat = np.zeros((length, 2), dtype=np.int64)
        slope = np.zeros((length, 2), dtype=np.int64)
        pushed = np.zeros(length, dtype=bool)
        eligible = np.zeros(length, dtype=bool)

        boundaries = []
        if state.cfg & (CFG_COEF_ADAPT | CFG_DELAY_ADAPT):
            boundaries = list(range(first_boundary(start, state.delay), end, BLOCK_LENGTH))
        edges = sorted(set([low, start, end, high] + boundaries))
        edges = [edge for edge in edges if low <= edge <= high]

        pending = None
        for piece_start, piece_end in zip(edges[:-1], edges[1:]):
            if piece_start in boundaries and pending is not None:
                state.coef, state.delay, record = pending
                record.applied_at = piece_start
                updates += 1
                pending = None

            # interpolated basis, estimate and slope
            delay, phase = delay_fields(state.delay)
            b[piece_start:piece_end] = _interpolate(basis, piece_start, piece_end, delay, taps.interp[phase])
            bd[piece_start:piece_end] = _interpolate(basis, piece_start, piece_end, delay, taps.deriv[phase])
            yhat[piece_start:piece_end] = _fir(b, state.coef, piece_start, piece_end)
            slope[piece_start:piece_end] = _fir(bd, state.coef, piece_start, piece_end)
            index = np.arange(piece_start, piece_end)
            eligible[piece_start:piece_end] = index - low >= delay + HISTORY_MARGIN
            inside = (index >= start) & (index < end)
            pushed[piece_start:piece_end] = inside & (index - start >= delay + HISTORY_MARGIN)

            if piece_start not in boundaries:
                continue

            # capture
            boundary = piece_start
            capture = np.arange(boundary + CAPTURE_OFFSET, boundary + CAPTURE_OFFSET + CAPTURE_LENGTH)
            if capture[-1] >= end or capture[-1] + loop >= length:
                continue
            valid = bool(state.cfg & CFG_CORRECT) and bool(np.all(pushed[capture]))
            record = BlockRecord(boundary, valid)
            blocks.append(record)
            if not valid:
                skipped = True
                continue
            error = saturate(rx[capture + loop] - yhat[capture], 16)
            # the delay gradient takes every fourth captured sample
            sparse = slice(0, CAPTURE_LENGTH, DELAY_GRADIENT_STEP)
            record.delay_gradient = int(np.sum(error[sparse, 0] * slope[capture[sparse], 0]
                                               + error[sparse, 1] * slope[capture[sparse], 1]))

            # gradient and update, pending for the next boundary
            gradient = _gradient(b[capture], error)
            new_coef, new_delay = _update(state, gradient, record.delay_gradient)
            record.delay_after = new_delay
            pending = (new_coef, new_delay, record)

        # receive side; after a chip reset the samples ahead of the first estimate reach the partition too
        first_receive = 0 if start == 0 else start + loop
        receive = np.arange(first_receive, min(end + loop, length))
        transmit = receive - loop
        partition[receive] = True
        if state.cfg & CFG_CORRECT:
            ready = np.zeros(len(receive), dtype=bool)
            known = transmit >= 0
            ready[known] = pushed[transmit[known]]
            hit = receive[ready]
            out[hit] = saturate(rx[hit] - yhat[hit - loop], 16)
            corrected[hit] = True
            if not np.all(ready):
                underrun = True

            span = np.arange(low + loop, min(high + loop, length))
            span = span[eligible[span - loop]]
            candidate[span] = saturate(rx[span] - yhat[span - loop], 16)
            candidate_valid[span] = True
        held.append((state.delay, state.coef.copy()))

    return BranchResult(out, corrected, partition, candidate, candidate_valid, held, blocks, updates, underrun, skipped)
