# Model constants against the RTL package

import re

from coati_model import trie
from coati_model.partition import Bundle, HandoffWalk

from conftest import ROOT


def package_params():
    text = (ROOT / "rtl" / "coati_pkg.sv").read_text()
    return {name: value for name, value in re.findall(r"localparam int (\w+) = (\d+);", text)}


def test_constants_match_package():
    params = package_params()
    assert int(params["LOCAL_LEVELS"]) == trie.LOCAL_LEVELS
    assert int(params["TOTAL_LEVELS"]) == trie.TOTAL_LEVELS
    assert int(params["ENTRY_W"]) == trie.ENTRY_BITS
    assert int(params["CHILD_LSB"]) == trie.CHILD_LSB
    assert int(params["LABEL_VALID_LSB"]) == trie.LABEL_VALID_LSB
    assert int(params["MATCH_BIT"]) == trie.MATCH_BIT
    assert int(params["PID_LSB"]) == trie.PID_LSB
    assert int(params["ROOT_VALID_BIT"]) == trie.ROOT_VALID_BIT


def test_port_fields_fit_widths():
    bundle = Bundle(0x3FFF, 0xFF, {level: 0x7FF for level in range(1, 6)}, 0)
    assert bundle.field() == (1 << 82) - 1
    walk = HandoffWalk(1, 0xFF, b"\xff\xff\xff", 0x3FFF, 0xFF, 0)
    assert walk.field() == (1 << 57) - 1
