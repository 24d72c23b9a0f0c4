from pathlib import Path

CASES = Path(__file__).resolve().parents[2] / "cases" / "checks"
CONFIG = CASES / "three_chains.toml"
SRAM_MODEL = "$FLOW_HOME/platforms/asap7/verilog/fakeram7_256x32.v"


def case(name):
    return str(CASES / name)
