"""Supply voltages from a static IR solve, and blocks and clock cells from an OpenROAD database."""
import csv
import pathlib
import re

SUPPLY = {"VDD": "power", "VSS": "ground"}
COLUMNS = ("Instance", "Terminal", "Layer", "X location", "Y location", "Voltage")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")


class LayoutError(Exception):
    pass


def read_voltages(folder, net, supply):
    """Rows of NET.voltage.csv as (instance, x, y, offset from the ideal rail in volts)."""
    path = pathlib.Path(folder) / f"{net}.voltage.csv"
    if not path.is_file() or path.stat().st_size == 0:
        raise LayoutError(f"{path} is missing or empty")
    ideal = supply if SUPPLY[net] == "power" else 0.0
    rows = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = [name.strip() for name in next(reader, [])]
        if tuple(header) != COLUMNS:
            raise LayoutError(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, start=2):
            if not row:
                continue
            try:
                instance, x, y, volts = row[0].replace("\\", ""), float(row[3]), float(row[4]), float(row[5])
            except (ValueError, IndexError):
                raise LayoutError(f"{path} line {number}: unreadable row {row}")
            rows.append((instance, x, y, abs(volts - ideal)))
    if not rows:
        raise LayoutError(f"{path} has no rows")
    return rows


def open_block(database):
    """The block of an OpenROAD database, after a check that the file is one."""
    import odb

    path = pathlib.Path(database)
    if not path.is_file() or path.stat().st_size == 0:
        raise LayoutError(f"{path} is missing or empty")
    with open(path, "rb") as stream:
        if stream.read(8) != b"EHTABDAN":
            raise LayoutError(f"{path} is not an OpenROAD database")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise LayoutError(f"{path} holds no block")
    return db, db.getChip().getBlock()


def clock_cells(block, ports):
    """Instances that the clocks pass through, by kind: buffers, inverters, clock gates and others."""
    cells = {}
    for port in ports:
        bterm = block.findBTerm(port)
        if bterm is None or bterm.getNet() is None:
            raise LayoutError(f"the database has no net on clock port {port}")
        pending = [bterm.getNet()]
        seen = set()
        while pending:
            net = pending.pop()
            if net.getId() in seen:
                continue
            seen.add(net.getId())
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster()
                name = master.getName()
                if master.getType() == "BLOCK" or SEQUENTIAL.match(name):
                    continue
                kind = ("clock gate" if name.startswith("ICG") else "buffer" if name.startswith("BUF")
                        else "inverter" if name.startswith("INV") else f"other ({name})")
                cells[inst.getName().replace("\\", "")] = kind
                pending += [out.getNet() for out in inst.getITerms() if out.isOutputSignal() and out.getNet() is not None]
    if not cells:
        raise LayoutError(f"no clock cell found from {', '.join(ports)}")
    return cells
