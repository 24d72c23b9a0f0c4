import argparse
import shutil
from pathlib import Path

import pytest

from lulua_scan import cli

from check_cases import CONFIG, SRAM_MODEL, case


@pytest.fixture
def lulua(capsys):
    """Run the command line and return its exit code and output lines."""
    def run(*argv):
        code = cli.main([str(item) for item in argv])
        captured = capsys.readouterr()
        return code, captured.out.splitlines(), captured.err.splitlines()
    return run


@pytest.fixture
def shiftsim(capsys, tmp_path):
    from lulua_scan import shiftsim as module

    if shutil.which("iverilog") is None or shutil.which("vvp") is None:
        pytest.fail("iverilog is not on PATH")

    def run(netlist, scandef="three_chains.scandef", seed=1, model=SRAM_MODEL, full=False):
        netlist = netlist if isinstance(netlist, Path) else case(netlist)
        args = argparse.Namespace(config=str(CONFIG), netlist=str(netlist), scandef=case(scandef),
                                  out=str(tmp_path / "sim"), seed=seed, model=[str(model)], full=full)
        code = module.run(args)
        return code, capsys.readouterr().out.splitlines()
    return run
