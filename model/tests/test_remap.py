"""RE availability on one PRB and symbol"""

import pytest

from fallow_model import remap
from fallow_model.nr import CrsConfig, Descriptor


def data_subcarriers(symbol, crs, prb=0, **fields):
    params = dict(prb=frozenset([prb]), s=0, l=14, dmrs=frozenset(), c=1)
    params.update(fields)
    desc = Descriptor(**params)
    return [sc for sc in range(12) if remap.allowed(prb, sc, symbol, desc, crs)]


# Six RBs of LTE with the DC at NR subcarrier 36, so NR subcarrier n is LTE subcarrier n
def lte(ports, vshift):
    return CrsConfig(ports=ports, vshift=vshift, lte_rbs=6, lte_dc=36)


@pytest.mark.parametrize("vshift, first, second", [
    (0, [0, 6], [3, 9]), (1, [1, 7], [4, 10]), (2, [2, 8], [5, 11]),
    (3, [3, 9], [0, 6]), (4, [4, 10], [1, 7]), (5, [5, 11], [2, 8]),
])
def test_one_port(vshift, first, second):
    crs = lte(1, vshift)
    for symbol in (0, 7):
        assert data_subcarriers(symbol, crs) == [sc for sc in range(12) if sc not in first]
    for symbol in (4, 11):
        assert data_subcarriers(symbol, crs) == [sc for sc in range(12) if sc not in second]
    for symbol in (1, 2, 3, 5, 6, 8, 9, 10, 12, 13):
        assert len(data_subcarriers(symbol, crs)) == 12


@pytest.mark.parametrize("ports", [2, 4])
@pytest.mark.parametrize("vshift, taken", [
    (0, [0, 3, 6, 9]), (1, [1, 4, 7, 10]), (2, [2, 5, 8, 11]),
    (3, [0, 3, 6, 9]), (4, [1, 4, 7, 10]), (5, [2, 5, 8, 11]),
])
def test_two_and_four_ports(ports, vshift, taken):
    crs = lte(ports, vshift)
    crs_symbols = (0, 4, 7, 11) if ports == 2 else (0, 1, 4, 7, 8, 11)
    for symbol in range(14):
        count = 8 if symbol in crs_symbols else 12
        assert len(data_subcarriers(symbol, crs)) == count
    assert data_subcarriers(0, crs) == [sc for sc in range(12) if sc not in taken]


def test_no_crs():
    assert all(len(data_subcarriers(symbol, lte(0, 0))) == 12 for symbol in range(14))


def test_mbsfn():
    counts = {ports: [len(data_subcarriers(symbol, lte(ports, 1), mbsfn=True))
                      for symbol in range(14)] for ports in (1, 2, 4)}
    assert counts[1] == [10] + [12] * 13
    assert counts[2] == [8] + [12] * 13
    assert counts[4] == [8, 8] + [12] * 12


def test_lte_dc_and_band_edge():
    # DC at NR 42 with six RBs: base 6, NR 43 and up sit one LTE subcarrier lower
    crs = CrsConfig(ports=1, vshift=0, lte_rbs=6, lte_dc=42)
    assert data_subcarriers(0, crs, prb=3) == [1, 2, 3, 4, 5, 6, 8, 9, 10, 11]
    assert remap.lte_subcarrier(42, crs) is None
    assert remap.lte_subcarrier(43, crs) == 36

    # LTE carrier ends at NR 78, so PRB 6 has a single CRS (LTE 66 at NR 73)
    assert remap.lte_subcarrier(78, crs) == 71
    assert remap.lte_subcarrier(79, crs) is None
    assert data_subcarriers(0, crs, prb=6) == [sc for sc in range(12) if sc != 1]
    assert data_subcarriers(0, crs, prb=7) == list(range(12))


def test_dmrs_cdm_groups():
    crs = lte(0, 0)
    one = data_subcarriers(2, crs, dmrs=frozenset([2]))
    two = data_subcarriers(2, crs, dmrs=frozenset([2]), cdm2=True)
    assert one == [1, 3, 5, 7, 9, 11]
    assert two == []
    assert len(data_subcarriers(3, crs, dmrs=frozenset([2]))) == 12


def test_dmrs_on_crs_symbol():
    assert data_subcarriers(0, lte(2, 0), dmrs=frozenset([0])) == [1, 5, 7, 11]


def test_outside_allocation():
    crs = lte(0, 0)
    assert data_subcarriers(2, crs, s=3, l=5) == []
    assert len(data_subcarriers(7, crs, s=3, l=5)) == 12
    assert data_subcarriers(8, crs, s=3, l=5) == []
    assert data_subcarriers(5, crs, c=0) == []
