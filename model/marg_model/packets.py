"""Load and prior packets, storage layout and vector files."""

TAG = 0x4D415247
KEPT = 96
DROPPED_MAX = 15
TRI_WORDS = 1200
GRAD_BEATS = 24
DROP_WORDS = 36
DGRAD_BEATS = 4
ROW_BEATS = 24
LANES = 4
WORD_MASK = 0xFFFFFFFF


def triangle_positions(rows):
    """(row, column block) of every word, in word order."""
    return [(i, k) for k in range((rows + 3) // 4) for i in range(4 * k, rows)]


KEPT_POSITIONS = triangle_positions(KEPT)
DROP_POSITIONS = triangle_positions(DROPPED_MAX)
assert len(KEPT_POSITIONS) == TRI_WORDS and len(DROP_POSITIONS) == DROP_WORDS


def triangle_word(i, k, rows=KEPT):
    return sum(rows - 4 * block for block in range(k)) + i - 4 * k


def packet_length(m):
    return 1265 + 24 * m


def pack_lanes(values):
    beat = 0
    for lane, value in enumerate(values):
        beat |= (value & WORD_MASK) << (32 * lane)
    return beat


def unpack_lanes(beat):
    return [(beat >> (32 * lane)) & WORD_MASK for lane in range(LANES)]


# Header and status beat
def make_header(m, job_id, tag=TAG, reserved=0):
    """reserved is OR-ed in as raw header bits (for error packets)."""
    return (m & 0xF) | ((job_id & 0xFFFF) << 16) | ((tag & WORD_MASK) << 32) | reserved


def parse_header(beat):
    m = beat & 0xF
    job_id = (beat >> 16) & 0xFFFF
    tag = (beat >> 32) & WORD_MASK
    reserved = (beat >> 4) & 0xFFF | (beat >> 64)
    good = 1 <= m <= DROPPED_MAX and tag == TAG and reserved == 0
    return m, job_id, good


STATUS_RESERVED = (0xF << 4) | (0xF << 12) | (0xFFF << 36) | (((1 << 33) - 1) << 63)


def make_status(m, job_id, prior_valid=0, pivot_error=0, header_error=0,
                framing_error=0, pivot_index=0, steps=0):
    return (
        (m & 0xF)
        | (prior_valid << 8)
        | (pivot_error << 9)
        | (header_error << 10)
        | (framing_error << 11)
        | ((job_id & 0xFFFF) << 16)
        | ((pivot_index & 0xF) << 32)
        | ((steps & 0x7FFF) << 48)
        | (TAG << 96)
    )


def parse_status(beat):
    return {
        "m": beat & 0xF,
        "prior_valid": (beat >> 8) & 1,
        "pivot_error": (beat >> 9) & 1,
        "header_error": (beat >> 10) & 1,
        "framing_error": (beat >> 11) & 1,
        "job_id": (beat >> 16) & 0xFFFF,
        "pivot_index": (beat >> 32) & 0xF,
        "steps": (beat >> 48) & 0x7FFF,
        "tag": beat >> 96,
        "reserved": beat & STATUS_RESERVED,
    }


# Load packet builders
def build_load_words(header, tri_words, gradient, drop_words, dropped_gradient, rows):
    """Beats of a load packet from storage words.

    tri_words: 1200 lists of four lane values. gradient: 96 values.
    drop_words: 36 lists of four. dropped_gradient: 16 values. rows: the
    coupling rows, 96 values each. Every beat gets tlast low except the last.
    """
    data = [header]
    data += [pack_lanes(word) for word in tri_words]
    data += [pack_lanes(gradient[4 * p:4 * p + 4]) for p in range(GRAD_BEATS)]
    data += [pack_lanes(word) for word in drop_words]
    data += [pack_lanes(dropped_gradient[4 * q:4 * q + 4]) for q in range(DGRAD_BEATS)]
    for row in rows:
        data += [pack_lanes(row[4 * q:4 * q + 4]) for q in range(ROW_BEATS)]
    return [(beat, index == len(data) - 1) for index, beat in enumerate(data)]


def matrix_words(matrix, positions, fill=0):
    """Storage words of a square matrix given as a list of rows.

    Entries outside the matrix (a dropped block smaller than 15) take fill.
    Padding lanes take the matrix's upper-triangle entry.
    """
    size = len(matrix)
    words = []
    for i, k in positions:
        lanes = []
        for lane in range(LANES):
            column = 4 * k + lane
            if i < size and column < size:
                lanes.append(matrix[i][column])
            else:
                lanes.append(fill)
        words.append(lanes)
    return words


def build_load_packet(job_id, kept, gradient, dropped, dropped_gradient, coupling, fill=0):
    """Beats of a load packet from matrices of FP32 bit patterns.

    kept is 96 x 96, dropped and coupling have m rows (dropped m x m or
    larger), gradient has 96 values and dropped_gradient at least m.
    """
    m = len(coupling)
    y = list(dropped_gradient) + [fill] * (16 - len(dropped_gradient))
    return build_load_words(
        make_header(m, job_id),
        matrix_words(kept, KEPT_POSITIONS, fill),
        list(gradient),
        matrix_words(dropped, DROP_POSITIONS, fill),
        y[:16],
        [list(row) for row in coupling],
    )


# Prior packet
def prior_matrix(output_beats):
    """Lower triangle and gradient of a prior packet as 96 x 96 and 96 lists.

    The upper triangle is filled from the lower one.
    """
    kept = [[0] * KEPT for _ in range(KEPT)]
    for (i, k), (beat, _) in zip(KEPT_POSITIONS, output_beats[:TRI_WORDS]):
        for lane, value in enumerate(unpack_lanes(beat)):
            column = 4 * k + lane
            if column <= i:
                kept[i][column] = value
                kept[column][i] = value
    gradient = []
    for beat, _ in output_beats[TRI_WORDS:TRI_WORDS + GRAD_BEATS]:
        gradient += unpack_lanes(beat)
    return kept, gradient


def split_packets(beats):
    """Cut a beat sequence after every tlast."""
    packets = []
    current = []
    for beat in beats:
        current.append(beat)
        if beat[1]:
            packets.append(current)
            current = []
    if current:
        raise ValueError("%d beats after the last tlast" % len(current))
    return packets


# Vector files
def format_beat(data, last):
    return "%d%032x" % (1 if last else 0, data)


def write_hex(path, beats):
    lines = ["%033x" % len(beats)] + [format_beat(data, last) for data, last in beats]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_hex(path):
    with open(path) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    count = int(lines[0], 16)
    if count != len(lines) - 1:
        raise ValueError("%s: header says %d beats, file has %d" % (path, count, len(lines) - 1))
    beats = []
    for line in lines[1:]:
        if len(line) != 33 or line[0] not in "01":
            raise ValueError("%s: bad beat line %r" % (path, line))
        beats.append((int(line[1:], 16), line[0] == "1"))
    return beats
