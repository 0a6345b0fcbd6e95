"""One marginalization job: FACTOR, UPDATE and UNLOAD, bit exact."""

from . import fp32
from .packets import (
    DGRAD_BEATS, DROP_POSITIONS, DROPPED_MAX, GRAD_BEATS, KEPT, KEPT_POSITIONS,
    LANES, ROW_BEATS, TRI_WORDS, make_status, pack_lanes, packet_length,
    parse_header, split_packets, unpack_lanes,
)


class FmaStats:
    """Counts of FMA results, split by phase, for workload checks."""

    def __init__(self):
        self.calls = {"factor": 0, "update": 0}
        self.nonfinite = {"factor": 0, "update": 0}
        self.flushed = {"factor": 0, "update": 0}
        self.smallest = {"factor": None, "update": None}
        self.largest = {"factor": None, "update": None}

    def counter(self, phase):
        def counted(a, b, c):
            result = fp32.fma_detail(a, b, c)
            self.calls[phase] += 1
            if not fp32.is_finite(result.bits):
                self.nonfinite[phase] += 1
            if result.flushed:
                self.flushed[phase] += 1
            exponent = fp32.exponent_field(result.bits)
            if 0 < exponent < 255:
                low = self.smallest[phase]
                high = self.largest[phase]
                self.smallest[phase] = exponent if low is None else min(low, exponent)
                self.largest[phase] = exponent if high is None else max(high, exponent)
            return result.bits
        return counted


def unpack_job(beats, m):
    """Storage contents of a good load packet, in the order of the packet."""
    position = 1
    kept_words = [unpack_lanes(beat) for beat, _ in beats[position:position + TRI_WORDS]]
    position += TRI_WORDS
    gradient = []
    for beat, _ in beats[position:position + GRAD_BEATS]:
        gradient += unpack_lanes(beat)
    position += GRAD_BEATS

    dropped = [[0] * DROPPED_MAX for _ in range(DROPPED_MAX)]
    for (i, k), (beat, _) in zip(DROP_POSITIONS, beats[position:position + len(DROP_POSITIONS)]):
        for lane, value in enumerate(unpack_lanes(beat)):
            if 4 * k + lane <= i:
                dropped[i][4 * k + lane] = value
    position += len(DROP_POSITIONS)

    dropped_gradient = []
    for beat, _ in beats[position:position + DGRAD_BEATS]:
        dropped_gradient += unpack_lanes(beat)
    position += DGRAD_BEATS

    coupling = []
    for j in range(m):
        row = []
        for beat, _ in beats[position:position + ROW_BEATS]:
            row += unpack_lanes(beat)
        coupling.append(row)
        position += ROW_BEATS
    return kept_words, gradient, dropped, dropped_gradient, coupling


def factor(m, dropped, dropped_gradient, coupling, fma=fp32.fma):
    """LDLT elimination of the dropped block, in place on its arguments.

    Returns the reciprocal of each pivot (None for a skipped step).
    """
    reciprocals = [None] * m
    for j in range(m):
        d = dropped[j][j]
        if not fp32.pivot_valid(d):
            continue

        # Reciprocal, one Newton step
        x0 = fp32.recip_seed(d)
        error = fma(fp32.negate(d), x0, fp32.ONE)
        r = fma(x0, error, x0)
        reciprocals[j] = r
        negative_r = fp32.negate(r)

        # Multipliers and trailing block
        w = [None] * m
        for i in range(j + 1, m):
            w[i] = fma(negative_r, dropped[i][j], fp32.NEG_ZERO)
        for i in range(j + 1, m):
            for t in range(j + 1, i + 1):
                dropped[i][t] = fma(dropped[i][j], w[t], dropped[i][t])

        # Coupling rows and dropped gradient
        for i in range(j + 1, m):
            source = coupling[j]
            target = coupling[i]
            for k in range(KEPT):
                target[k] = fma(source[k], w[i], target[k])
            dropped_gradient[i] = fma(dropped_gradient[j], w[i], dropped_gradient[i])
    return reciprocals


def pass_operands(reciprocals, dropped_gradient, coupling, fma=fp32.fma):
    """(j, C[j], v, g) of every pass, as the pivot unit streams them."""
    for j, r in enumerate(reciprocals):
        if r is None:
            continue
        negative_r = fp32.negate(r)
        row = coupling[j]
        v = [fma(negative_r, value, fp32.NEG_ZERO) for value in row]
        g = fma(negative_r, dropped_gradient[j], fp32.NEG_ZERO)
        yield j, row, v, g


def update(kept_words, gradient, reciprocals, dropped_gradient, coupling, fma=fp32.fma):
    """One rank-one pass per valid step, padding lanes included."""
    for _, row, v, g in pass_operands(reciprocals, dropped_gradient, coupling, fma):
        for (i, k), word in zip(KEPT_POSITIONS, kept_words):
            scale = row[i]
            for lane in range(LANES):
                word[lane] = fma(scale, v[4 * k + lane], word[lane])
        for i in range(KEPT):
            gradient[i] = fma(row[i], g, gradient[i])


def status_only(m, job_id, header_error, framing_error):
    status = make_status(m, job_id, header_error=header_error, framing_error=framing_error)
    info = {
        "m": m, "job_id": job_id, "prior_valid": 0, "header_error": header_error,
        "framing_error": framing_error, "pivot_error": 0, "pivot_index": 0,
        "steps": [], "passes": 0, "nonfinite": 0, "status": status,
    }
    return [(status, True)], info


def run_job(packet_beats, stats=None):
    """Prior packet and job summary for one load packet.

    packet_beats is a list of (tdata, tlast) ending at the packet's tlast
    beat, as the parser delimits it. stats, an FmaStats, counts every FMA.
    """
    if not packet_beats or not packet_beats[-1][1]:
        raise ValueError("a packet must end with a tlast beat")
    if any(last for _, last in packet_beats[:-1]):
        raise ValueError("tlast inside the packet; use run_stream for a batch")

    # Header and framing
    m, job_id, good = parse_header(packet_beats[0][0])
    if not good:
        return status_only(m, job_id, 1, 0)
    if len(packet_beats) != packet_length(m):
        return status_only(m, job_id, 0, 1)

    kept_words, gradient, dropped, dropped_gradient, coupling = unpack_job(packet_beats, m)
    factor_fma = stats.counter("factor") if stats else fp32.fma
    update_fma = stats.counter("update") if stats else fp32.fma

    reciprocals = factor(m, dropped, dropped_gradient, coupling, factor_fma)
    update(kept_words, gradient, reciprocals, dropped_gradient, coupling, update_fma)

    # Step summary
    steps = [r is not None for r in reciprocals]
    invalid = [j for j, valid in enumerate(steps) if not valid]
    pivot_error = 1 if invalid else 0
    pivot_index = invalid[0] if invalid else 0
    step_mask = sum(1 << j for j, valid in enumerate(steps) if valid)
    status = make_status(m, job_id, prior_valid=1, pivot_error=pivot_error,
                         pivot_index=pivot_index, steps=step_mask)

    # Unload with padding lanes as +0.0
    output = []
    nonfinite = 0
    for (i, k), word in zip(KEPT_POSITIONS, kept_words):
        lanes = [value if 4 * k + lane <= i else 0 for lane, value in enumerate(word)]
        nonfinite += sum(1 for value in lanes if not fp32.is_finite(value))
        output.append((pack_lanes(lanes), False))
    for p in range(GRAD_BEATS):
        lanes = gradient[4 * p:4 * p + 4]
        nonfinite += sum(1 for value in lanes if not fp32.is_finite(value))
        output.append((pack_lanes(lanes), False))
    output.append((status, True))

    info = {
        "m": m, "job_id": job_id, "prior_valid": 1, "header_error": 0, "framing_error": 0,
        "pivot_error": pivot_error, "pivot_index": pivot_index, "steps": steps,
        "passes": sum(steps), "nonfinite": nonfinite, "status": status,
        "reciprocals": reciprocals,
    }
    return output, info


def run_stream(beats, stats=None):
    """Run a batch of packets back to back. Returns the output beats and infos."""
    output = []
    infos = []
    for packet in split_packets(beats):
        beats_out, info = run_job(packet, stats)
        output += beats_out
        infos.append(info)
    return output, infos

