"""Bit-exact reference model of the MARG marginalization unit."""

from .fp32 import fma, fma_detail, multiply, recip_seed, reciprocal, pivot_valid
from .job import FmaStats, factor, pass_operands, run_job, run_stream, unpack_job, update
from .packets import (
    TAG, build_load_packet, build_load_words, make_header, make_status,
    packet_length, parse_status, prior_matrix, read_hex, split_packets, write_hex,
)
