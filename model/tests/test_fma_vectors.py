import pathlib

import pytest

from marg_model.fp32 import fma, recip_seed

VECTORS = pathlib.Path(__file__).resolve().parents[2] / "tests" / "cases" / "fma"
FMA_FILES = ["addend_large", "cancellation", "directed", "full_range", "moderate", "newton",
             "overflow", "product_large", "range_edges", "specials", "ties", "tiny", "zeros"]


def vector_lines(name):
    lines = (VECTORS / (name + ".hex")).read_text().splitlines()
    return [[int(field, 16) for field in line.split()] for line in lines if not line.startswith("//")]


# The FMA unit's own vectors come from a separate model, so this checks one against the other
@pytest.mark.parametrize("name", FMA_FILES)
def test_fma_unit_vectors(name):
    rows = vector_lines(name)
    assert rows
    for a, b, c, result in rows:
        assert fma(a, b, c) == result, "%08x %08x %08x" % (a, b, c)


def test_seed_unit_vectors():
    rows = vector_lines("recip_seed")
    assert rows
    for d, seed in rows:
        assert recip_seed(d) == seed, "%08x" % d
