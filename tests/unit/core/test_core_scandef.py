import pytest

from lulua_scan import scandef
from lulua_scan.errors import InputError

TEXT = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN blk ;

SCANCHAINS 3 ;
- chain0_0
  + PARTITION clk_eg_fall
  + START PIN scan_in[0]
  + FLOATING
    eg_q\\[1\\] ( IN SI ) ( OUT QN )
    eg_q\\[0\\] ( IN SI ) ( OUT QN )
  + STOP lulua_chain0_lockup0 D ;
- chain0_1
  + PARTITION clk_core_rise
  + START lulua_chain0_lockup0 Q
  + ORDERED
    sync_s1 ( IN SI ) ( OUT QN )
    sync_s2 ( IN SI ) ( OUT QN )
  + STOP sync_s2 QN ;
- chain0_2
  + PARTITION clk_core_rise
  + START sync_s2 QN
  + FLOATING
    core_q ( IN SI ) ( OUT QN )
  + STOP PIN scan_out[0] ;
END SCANCHAINS

END DESIGN
"""


def test_round_trip_is_exact():
    parsed = scandef.parse(TEXT)
    assert scandef.format_scandef(parsed) == TEXT
    assert parsed.design == "blk"
    first, second, third = parsed.pieces
    assert first.start == ("PIN", "scan_in[0]") and first.stop == ("lulua_chain0_lockup0", "D")
    assert [entry.instance for entry in first.floating] == ["eg_q\\[1\\]", "eg_q\\[0\\]"]
    assert second.ordered[1] == scandef.Entry("sync_s2", "SI", "QN") and not second.floating
    assert third.partition == "clk_core_rise" and third.bits == 1


def test_reader_takes_other_clause_orders():
    text = TEXT.replace("  + PARTITION clk_eg_fall\n  + START PIN scan_in[0]\n",
                        "  + START PIN scan_in[0]\n  + PARTITION clk_eg_fall MAXBITS 10\n")
    assert scandef.parse(text).pieces[0].partition == "clk_eg_fall"


def test_pieces_grouped_into_chains():
    pieces = scandef.parse(TEXT).pieces
    chains = scandef.group_chains(list(reversed(pieces)))
    assert list(chains) == ["chain0"]
    assert [piece.name for piece in chains["chain0"]] == ["chain0_0", "chain0_1", "chain0_2"]


@pytest.mark.parametrize("text, message", [
    (TEXT.replace("SCANCHAINS 3", "SCANCHAINS 4"), "declares 4 chains but holds 3"),
    (TEXT.replace("  + STOP PIN scan_out[0] ;\n", ""), "ends early"),
    (TEXT.replace("  + STOP PIN scan_out[0] ;", "  ;"), "needs a START and a STOP"),
    (TEXT.replace("( IN SI )", "( IN SI", 1), "unclosed pin"),
    (TEXT.replace("DESIGN blk ;\n", ""), "no DESIGN"),
])
def test_bad_scandef(text, message):
    with pytest.raises(InputError, match=message):
        scandef.parse(text)


def test_piece_numbering_must_be_complete():
    pieces = [piece for piece in scandef.parse(TEXT).pieces if piece.name != "chain0_1"]
    with pytest.raises(InputError, match="numbered"):
        scandef.group_chains(pieces)
