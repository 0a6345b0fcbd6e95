import random

import pytest

from marg_model import packets
from marg_model.job import run_job, run_stream
from marg_model.packets import (
    KEPT_POSITIONS, TAG, build_load_packet, build_load_words, make_header, make_status,
    packet_length, parse_header, parse_status, read_hex, split_packets, triangle_word, write_hex,
)

ONE = 0x3F800000


def identity_job(m, job_id=0x1234, gradient=None):
    kept = [[ONE if i == c else 0 for c in range(96)] for i in range(96)]
    dropped = [[ONE if i == c else 0 for c in range(m)] for i in range(m)]
    coupling = [[0] * 96 for _ in range(m)]
    gradient = gradient or [0] * 96
    return build_load_packet(job_id, kept, gradient, dropped, [0] * m, coupling)


# Layout
def test_triangle_word_addresses():
    assert triangle_word(0, 0) == 0
    assert triangle_word(95, 0) == 95
    assert triangle_word(4, 1) == 96
    assert triangle_word(95, 1) == 187
    assert triangle_word(92, 23) == 1196
    assert triangle_word(95, 23) == 1199
    assert triangle_word(14, 3, rows=15) == 35
    for w, (i, k) in enumerate(KEPT_POSITIONS):
        assert triangle_word(i, k) == w


@pytest.mark.parametrize("m", range(1, 16))
def test_packet_length_and_tlast(m):
    beats = identity_job(m)
    assert len(beats) == packet_length(m) == 1265 + 24 * m
    assert [index for index, (_, last) in enumerate(beats) if last] == [1264 + 24 * m]


def test_lane_placement():
    gradient = [0x40000000 + index for index in range(96)]
    beats = identity_job(2, gradient=gradient)
    beat = beats[1201 + 5][0]
    assert beat & 0xFFFFFFFF == gradient[20]
    assert (beat >> 96) & 0xFFFFFFFF == gradient[23]
    word = beats[1 + triangle_word(5, 1)][0]
    assert [(word >> (32 * lane)) & 0xFFFFFFFF for lane in range(4)] == [0, ONE, 0, 0]


def test_coupling_row_beats():
    rows = [[(j << 8) | k for k in range(96)] for j in range(3)]
    beats = build_load_words(make_header(3, 1), [[0] * 4] * 1200, [0] * 96,
                             [[0] * 4] * 36, [0] * 16, rows)
    beat = beats[1265 + 24 * 2 + 7][0]
    assert [(beat >> (32 * lane)) & 0xFFFFFFFF for lane in range(4)] == [(2 << 8) | k for k in range(28, 32)]


# Header
def test_header_fields():
    assert make_header(15, 0xABCD) == 0x4D415247_ABCD000F
    assert parse_header(make_header(15, 0xABCD)) == (15, 0xABCD, True)


@pytest.mark.parametrize("header", [
    make_header(0, 1),
    make_header(1, 1, tag=TAG ^ 1),
    make_header(1, 1, reserved=1 << 4),
    make_header(1, 1, reserved=1 << 15),
    make_header(1, 1, reserved=1 << 64),
    make_header(1, 1, reserved=1 << 127),
])
def test_header_errors(header):
    assert parse_header(header)[2] is False


# Status beat
def test_status_bit_positions():
    status = make_status(5, 0x1234, prior_valid=1, pivot_error=1, pivot_index=3, steps=0x7FF7)
    assert status == 0x4D415247_00000000_7FF70003_12340305
    assert make_status(0, 0xFFFF, header_error=1) == 0x4D415247_00000000_00000000_FFFF0400
    assert make_status(7, 2, framing_error=1) == 0x4D415247_00000000_00000000_00020807
    fields = parse_status(status)
    assert fields["m"] == 5 and fields["job_id"] == 0x1234 and fields["steps"] == 0x7FF7
    assert fields["pivot_index"] == 3 and fields["tag"] == TAG and fields["reserved"] == 0


def test_prior_packet_shape():
    output, info = run_job(identity_job(3, job_id=0x0BAD))
    assert len(output) == 1225
    assert [index for index, (_, last) in enumerate(output) if last] == [1224]
    status = parse_status(output[-1][0])
    assert status == {"m": 3, "prior_valid": 1, "pivot_error": 0, "header_error": 0,
                      "framing_error": 0, "job_id": 0x0BAD, "pivot_index": 0,
                      "steps": 0b111, "tag": TAG, "reserved": 0}
    assert info["passes"] == 3


# Packet errors
def test_bad_header_gives_status_alone():
    beats = identity_job(2)
    beats[0] = (make_header(2, 0x77, tag=0), False)
    output, info = run_job(beats)
    assert len(output) == 1 and output[0][1]
    assert output[0][0] == make_status(2, 0x77, header_error=1)
    assert info["prior_valid"] == 0


def test_framing_errors():
    header_only = [(make_header(1, 9), True)]
    early = identity_job(1)[:300]
    early[-1] = (early[-1][0], True)
    late = identity_job(1)
    late[-1] = (late[-1][0], False)
    late += [(0, False), (0, True)]
    for beats in (header_only, early, late):
        output, info = run_job(beats)
        assert output == [(make_status(1, beats[0][0] >> 16 & 0xFFFF, framing_error=1), True)]
        assert info["framing_error"] == 1 and info["header_error"] == 0


def test_stream_recovers_after_errors():
    good = identity_job(1, job_id=5)
    bad = [(make_header(1, 6), False), (0, False), (0, True)]
    output, infos = run_stream(bad + good + [(make_header(1, 7), True)] + good)
    assert [info["prior_valid"] for info in infos] == [0, 1, 0, 1]
    assert len(output) == 1 + 1225 + 1 + 1225
    assert len(split_packets(output)) == 4


def test_packet_must_end_with_tlast():
    beats = identity_job(1)
    with pytest.raises(ValueError):
        run_job(beats[:-1])
    with pytest.raises(ValueError):
        run_job(beats + beats)


# Vector files
def test_hex_round_trip(tmp_path):
    rng = random.Random(3)
    beats = [(rng.getrandbits(128), rng.random() < 0.2) for _ in range(50)]
    write_hex(tmp_path / "x.hex", beats)
    lines = (tmp_path / "x.hex").read_text().splitlines()
    assert lines[0] == "0" * 31 + "32"
    assert all(len(line) == 33 for line in lines)
    assert all(line[0] == ("1" if last else "0") for line, (_, last) in zip(lines[1:], beats))
    assert read_hex(tmp_path / "x.hex") == beats


def test_hex_count_mismatch(tmp_path):
    (tmp_path / "x.hex").write_text("%033x\n%033x\n" % (2, 1))
    with pytest.raises(ValueError):
        read_hex(tmp_path / "x.hex")


def test_padding_lanes_taken_from_upper_triangle():
    kept = [[(i << 8) | c for c in range(96)] for i in range(96)]
    words = packets.matrix_words(kept, KEPT_POSITIONS)
    assert words[triangle_word(4, 1)] == [(4 << 8) | 4, (4 << 8) | 5, (4 << 8) | 6, (4 << 8) | 7]
