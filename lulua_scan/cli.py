import argparse
import importlib
import sys

from .errors import InputError


class _Parser(argparse.ArgumentParser):
    # usage errors are bad input too, so they take the same one-line form
    def error(self, message):
        raise InputError(self.prog, message)


def _stage_arguments(parser, scandef_required):
    parser.add_argument("--config", required=True)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--db")
    source.add_argument("--facts")
    parser.add_argument("--netlist")
    parser.add_argument("--scandef", required=scandef_required)
    parser.add_argument("--out", required=True)


def build_parser():
    parser = _Parser(prog="lulua-scan", description="Placement-aware scan stitching")
    commands = parser.add_subparsers(dest="command", required=True, parser_class=_Parser)

    place = commands.add_parser("place", help="assign, order and stitch the scan chains")
    _stage_arguments(place, scandef_required=False)
    place.add_argument("--earlier-netlist", help="the netlist that the --scandef order was stitched from")

    cts = commands.add_parser("cts", help="reorder against clock arrival and relatch")
    _stage_arguments(cts, scandef_required=True)

    route = commands.add_parser("route", help="close shift hold after routing")
    _stage_arguments(route, scandef_required=False)
    route.add_argument("--no-edit", action="store_true",
                       help="only the ECO steps with an empty change list; --scandef may then be left out")
    route.add_argument("--setup-reference",
                       help="report.json of a route --no-edit run on the reference database: every functional"
                            " path group is brought back to its worst setup slack by faster flavors")

    check = commands.add_parser("check", help="trace the chains of a netlist against a SCANDEF")
    check.add_argument("--config", required=True)
    check.add_argument("--netlist", required=True)
    check.add_argument("--scandef")
    check.add_argument("--structure", action="store_true")
    check.add_argument("--base")
    check.add_argument("--json")

    measure = commands.add_parser("measure", help="chain lengths, latches, added area and wirelength")
    measure.add_argument("--config", required=True)
    source = measure.add_mutually_exclusive_group(required=True)
    source.add_argument("--db")
    source.add_argument("--facts")
    measure.add_argument("--routes")
    measure.add_argument("--scandef")
    measure.add_argument("--json", required=True)

    shiftsim = commands.add_parser("shiftsim", help="simulate a full load and unload of every chain")
    shiftsim.add_argument("--config", required=True)
    shiftsim.add_argument("--netlist", required=True)
    shiftsim.add_argument("--scandef", required=True)
    shiftsim.add_argument("--out", required=True)
    shiftsim.add_argument("--seed", type=int, default=1)
    shiftsim.add_argument("--model", action="append", default=[])
    shiftsim.add_argument("--full", action="store_true")
    shiftsim.add_argument("--timeout", type=float)
    return parser


def _dispatch(args):
    if args.command == "place":
        from . import place
        return place.run(args)
    if args.command == "cts":
        from . import cts
        return cts.run(args)
    if args.command == "route":
        from . import route
        return route.run(args)
    try:
        module = importlib.import_module(f"lulua_scan.{args.command}")
    except ModuleNotFoundError as error:
        if error.name != f"lulua_scan.{args.command}":
            raise
        raise InputError(args.command, "not built yet")
    return module.run(args)


def main(argv=None):
    try:
        args = build_parser().parse_args(argv)
        code = _dispatch(args)
    except InputError as error:
        message = " ".join(str(error).split("\n")[0].split())
        print(f"lulua-scan: error: {message}", file=sys.stderr)
        return 2
    except RuntimeError as error:
        message = " ".join(str(error).split("\n")[0].split())
        print(f"lulua-scan: failed: {message}", file=sys.stderr)
        return 3
    return 0 if code is None else code


if __name__ == "__main__":
    sys.exit(main())
