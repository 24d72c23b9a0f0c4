from lulua_scan.shiftsim import Port, Slot, patterns_for, plan

from check_cases import case


def test_good_netlist_shifts(shiftsim):
    code, out = shiftsim("three_chains.v")
    assert code == 0
    assert out == ["shiftsim: PASS (3 chains, 14 bits, 6 loads, 42 clocks)"]


def test_good_netlist_shifts_in_full(shiftsim):
    """The whole netlist with the SRAM model, not only the shift cone."""
    code, out = shiftsim("three_chains.v", full=True)
    assert code == 0
    assert out == ["shiftsim: PASS (3 chains, 14 bits, 6 loads, 42 clocks)"]


def test_element_without_scan_enable_fails(shiftsim, tmp_path):
    """a1 takes its data pin because its SE is tied low: the cone drives every
    data pin with x, so a1 shows x instead of a functional value."""
    netlist = tmp_path / "no_enable.v"
    netlist.write_text(open(case("three_chains.v")).read().replace(".D(n0), .SE(se)", ".D(n0), .SE(1'b0)"))
    code, out = shiftsim(netlist)
    assert code == 1
    assert any(line.startswith("shiftsim: chain0 bit 3 a1: QN is x") for line in out)


def test_netlist_with_two_elements_swapped_fails(shiftsim):
    """The swap shows for every seed, because the address loads give each element its own signature."""
    for seed in (1, 2, 3):
        code, out = shiftsim("three_chains_swapped.v", seed=seed)
        assert code == 1
        assert out[-1].startswith("shiftsim: FAIL")
        assert any("chain0 bit 2 a0" in line or "chain0 bit 3 a1" in line for line in out)


def test_latch_of_the_wrong_type_shifts_one_bit_more(shiftsim):
    code, out = shiftsim("three_chains_wrong_latch.v")
    assert code == 1
    assert any(line.startswith("shiftsim: chain0 so0:") for line in out)
    assert out[-1].startswith("shiftsim: FAIL")


def test_model_that_does_not_compile_fails(shiftsim, tmp_path):
    model = tmp_path / "fakeram7_256x32.v"
    model.write_text("module fakeram7_256x32 (rd_out, addr_in, we_in, wd_in, clk, ce_in);\n  output [31:0] rd_out\nendmodule\n")
    code, out = shiftsim("three_chains.v", model=model)
    assert code == 1
    assert out[0].startswith("shiftsim: iverilog failed")
    assert out[-1] == "shiftsim: FAIL (the simulation did not run)"


def test_element_values_follow_polarity_and_position():
    slots = [Slot(0, 0, "x", "QN", 1), Slot(0, 1, "y", "QN", 0), Slot(0, 2, "z", "QN", 1)]
    port = Port(0, "so", 3, 1)
    length, loads, cycles, streams, values, observed = plan([(slots, port)], seed=5)
    assert (length, loads) == (3, patterns_for(3))
    stream = streams[0]
    for load in range(loads):
        clocks = (load + 1) * length
        for slot, wanted in zip(slots, values[0]):
            assert stream[clocks - 1 - slot.position] ^ slot.parity == wanted[load]
    # the zero load and the address loads
    assert [wanted[1] for wanted in values[0]] == [0, 0, 0]
    assert [wanted[2] for wanted in values[0]] == [0, 1, 0]
    assert [wanted[3] for wanted in values[0]] == [0, 0, 1]
    assert observed[0][3] == stream[0] ^ 1


def test_long_stream_compiles_in_icarus(tmp_path):
    """A chain of 1,530 bits at 16 loads gives a 24,480-bit stream, longer than
    one token of Icarus's lexer: the literal must still compile and keep every
    bit in place, the first value at index 0."""
    import random
    import shutil
    import subprocess

    import pytest

    from lulua_scan.shiftsim import _literal

    if shutil.which("iverilog") is None or shutil.which("vvp") is None:
        pytest.fail("iverilog is not on PATH")
    rng = random.Random(7)
    values = [rng.randrange(2) for _ in range(24_497)]
    values[0], values[-1] = 1, 1
    source = tmp_path / "long.v"
    source.write_text(
        "module long_tb;\n"
        f"  reg [0:{len(values) - 1}] stream = {_literal(values)};\n"
        "  integer i;\n"
        "  initial begin\n"
        f"    for (i = 0; i < {len(values)}; i = i + 1) $write(\"%b\", stream[i]);\n"
        "    $write(\"\\n\");\n"
        "  end\n"
        "endmodule\n")
    compiled = subprocess.run(["iverilog", "-g2012", "-o", str(tmp_path / "long.vvp"), str(source)],
                              capture_output=True, text=True)
    assert compiled.returncode == 0, compiled.stderr + compiled.stdout
    ran = subprocess.run(["vvp", "-n", str(tmp_path / "long.vvp")], capture_output=True, text=True)
    assert ran.returncode == 0
    assert ran.stdout.split()[0] == "".join(str(value) for value in values)
