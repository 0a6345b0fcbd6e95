"""One OpenROAD timing session of a routed marg database, and a walk of its clock network."""
import os
import pathlib
import re

from openroad import Design, Tech, Timing

ROOT = pathlib.Path(__file__).resolve().parent.parent
CORNERS = {"slow": "SS", "fast": "FF"}
FAMILIES = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SEQ": "220123", "SIMPLE": "211120"}
MACROS = ["fakeram_256x128", "fakeregfile_64x64"]
MODES = {"func": "constraints/func.sdc", "shift": "constraints/shift.sdc"}


class CheckError(Exception):
    pass


# The session's objects must outlive the function that makes them.
_session = []


def corner_libraries(corner):
    folder = pathlib.Path(os.environ.get("FLOW_HOME", "")) / "platforms/asap7/lib/NLDM"
    found = []
    for flavor in ("LVT", "RVT", "SLVT"):
        for family, date in FAMILIES.items():
            stem = f"asap7sc7p5t_{family}_{flavor}_{CORNERS[corner]}_nldm_{date}.lib"
            present = [path for path in (folder / stem, folder / (stem + ".gz")) if path.is_file()]
            if not present:
                raise CheckError(f"no Liberty file {stem} under {folder}")
            found.append(present[0])
    # The macros have only a typical view, which the SDC derates by 10%.
    for macro in MACROS:
        path = folder / f"{macro}.lib"
        if not path.is_file():
            raise CheckError(f"no Liberty file {path}")
        found.append(path)
    return found


def require(path, what):
    path = pathlib.Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise CheckError(f"{what} {path} is missing or empty")
    return path.resolve()


def open_session(database, spef, sdc, corner):
    """Liberty of one corner, the database, its parasitics and one mode's SDC, with clocks propagated."""
    database = require(database, "database")
    spef = require(spef, "parasitics")
    sdc = require(sdc, "SDC")
    with open(database, "rb") as stream:
        if stream.read(8) != b"EHTABDAN":
            raise CheckError(f"{database} is not an OpenROAD database")
    with open(spef, errors="replace") as stream:
        if not stream.readline().startswith("*SPEF"):
            raise CheckError(f"{spef} does not start with a *SPEF header")
    tech = Tech()
    for library in corner_libraries(corner):
        tech.readLiberty(str(library))
    design = Design(tech)
    _session.extend([tech, design])
    design.readDb(str(database))
    if design.getBlock() is None:
        raise CheckError(f"{database} holds no block")

    # The SDC finds its shared file from the project's root.
    os.chdir(ROOT)
    design.evalTclString("set ::clock_tree_built 1")
    for command in (f"read_sdc {{{sdc}}}", f"read_spef {{{spef}}}", "set_propagated_clock [all_clocks]"):
        status = design.evalTclString(f"list [catch {{{command}}} message] $message")
        if not status.startswith("0 "):
            raise CheckError(f"{command} failed: {status[2:].strip()}")

    timing = Timing(design)
    _session.append(timing)
    return design, timing


def clock_network(design, port):
    """Sinks and cells of the clock tree from a clock port.

    Returns (sinks, cells): sinks as (iterm, kind, inverted), kind being flop,
    macro or gate; cells as instance names of buffers, inverters, clock gates
    and any other cell that the clock passes through.
    """
    block = design.getBlock()
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        raise CheckError(f"the database has no net on port {port}")
    sinks = []
    cells = {}
    pending = [(bterm.getNet(), False)]
    seen_nets = set()
    while pending:
        net, inverted = pending.pop()
        if net.getName() in seen_nets:
            continue
        seen_nets.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            name = master.getName()
            if master.getType() == "BLOCK":
                sinks.append((iterm, "macro", inverted))
                continue
            if name.startswith("ICG"):
                if iterm.getMTerm().getName() != "CLK":
                    raise CheckError(f"the clock reaches {inst.getName()}/{iterm.getMTerm().getName()}, a clock gate's enable")
                sinks.append((iterm, "gate", inverted))
                cells[inst.getName()] = "gate"
                pending += [(out.getNet(), inverted) for out in inst.getITerms()
                            if out.isOutputSignal() and out.getNet() is not None]
                continue
            if design.isSequential(master):
                if iterm.getMTerm().getName() not in ("CLK", "CLKN"):
                    raise CheckError(f"the clock reaches {inst.getName()}/{iterm.getMTerm().getName()}, "
                                     "a data pin of a sequential cell")
                sinks.append((iterm, "flop", inverted))
                continue
            flips = design.isInverter(master)
            cells[inst.getName()] = "buffer" if design.isBuffer(master) else "inverter" if flips else f"other {name}"
            pending += [(out.getNet(), inverted ^ flips) for out in inst.getITerms()
                        if out.isOutputSignal() and out.getNet() is not None]
    if not sinks:
        raise CheckError(f"no clock sink found from port {port}")
    return sinks, cells


def tree_pins(design, port, cells):
    """Every instance pin on the clock nets: the tree cells' pins and the sinks."""
    block = design.getBlock()
    pins = []
    for net in [block.findBTerm(port).getNet()] + [iterm.getNet() for name in cells
                                                   for iterm in block.findInst(name).getITerms()
                                                   if iterm.isOutputSignal() and iterm.getNet() is not None]:
        pins += [iterm for iterm in net.getITerms() if iterm.isInputSignal() or iterm.isOutputSignal()]
    return pins


def unannotated_drivers(design, port, cells):
    """Clock nets whose driver the parasitics leave unannotated."""
    text = design.evalTclString("sta::redirect_string_begin; report_parasitic_annotation -report_unannotated; "
                                "sta::redirect_string_end")
    if not re.search(r"Found \d+ unannotated drivers", text):
        raise CheckError("report_parasitic_annotation gave no count of unannotated drivers")
    missing = {line.strip().replace("\\", "") for line in text.splitlines()[1:] if line.strip()}
    block = design.getBlock()
    drivers = {port} | {pin_name(iterm) for name in cells for iterm in block.findInst(name).getITerms()
                        if iterm.isOutputSignal() and iterm.getNet() is not None}
    return sorted(drivers & missing)


def pin_name(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}".replace("\\", "")


def arrivals(timing, sinks, macros_may_stop=False):
    """Late arrival of the clock's rising edge at each sink, in seconds, and the macro pins it never reaches.

    In shift mode test_mode holds every macro's clock gate shut, so a macro
    pin with no arrival is listed and left out there. Anywhere else a sink
    with no arrival fails.
    """
    found = []
    stopped = []
    unclocked = []
    for iterm, kind, inverted in sinks:
        edge = Timing.Fall if inverted else Timing.Rise
        value = timing.getPinArrival(iterm, edge, Timing.Max)
        if timing.isTimeInf(value) or abs(value) > 1e-6:
            (stopped if kind == "macro" and macros_may_stop else unclocked).append(pin_name(iterm))
            continue
        found.append((value, pin_name(iterm), kind))
    if unclocked:
        raise CheckError(f"{len(unclocked)} clock sinks have no arrival, such as {', '.join(unclocked[:3])}")
    if not found:
        raise CheckError("no clock sink has an arrival")
    return found, stopped
