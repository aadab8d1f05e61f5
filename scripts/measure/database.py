# ============================================================================
# database.py : layout loading, tables and exit codes for measurements
# ============================================================================

import csv
import os
import sys
import traceback

MET = 0
MISSED = 1
CANNOT_RUN = 2


class CannotRun(Exception):
    pass


# ----------------------------------------------------------------------------
# OpenROAD interpreter
# ----------------------------------------------------------------------------

def in_openroad(script):
    """Start the script again inside OpenROAD, the only interpreter with odb."""
    try:
        import odb  # noqa: F401
    except ImportError:
        command = ["openroad", "-python", "-no_init", "-no_splash", "-exit",
                   os.path.abspath(script), *sys.argv[1:]]
        try:
            os.execvp(command[0], command)
        except OSError as error:
            print(f"{os.path.basename(script)}: cannot run: openroad: {error}")
            sys.exit(CANNOT_RUN)


def need_file(path, what):
    if not path or not os.path.isfile(path):
        raise CannotRun(f"missing {what}: {path}")
    if os.path.getsize(path) == 0:
        raise CannotRun(f"empty {what}: {path}")
    return path


def load_block(odb_file=None, def_file=None, lef_files=()):
    """The top block, from a database or from a DEF with its LEFs."""
    import odb

    database = odb.dbDatabase.create()
    if odb_file:
        odb.read_db(database, need_file(odb_file, "database"))
    elif def_file:
        if not lef_files:
            raise CannotRun("a DEF needs its LEF files (--lef)")
        for lef in lef_files:
            odb.read_lef(database, need_file(lef, "LEF"))
        need_file(def_file, "DEF")
        odb.read_def(database.getTech(), def_file)
    else:
        raise CannotRun("give --odb or --def")

    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise CannotRun(f"no design in {odb_file or def_file}")
    return chip.getBlock()


def plain_name(name):
    """Instance names without the escapes that the database keeps."""
    return name.replace("\\", "")


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

def rst_table(header, rows):
    """A reStructuredText simple table, columns as wide as their longest cell."""
    text = [[str(cell) for cell in row] for row in [header, *rows]]
    widths = [max(len(row[column]) for row in text) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(text[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in text[1:]]
    return lines + [rule]


def print_table(header, rows):
    text = [[str(cell) for cell in row] for row in [header, *rows]]
    widths = [max(len(row[column]) for row in text) for column in range(len(header))]
    rule = "  ".join("-" * width for width in widths)
    for index, row in enumerate(text):
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            print(rule)


def write_lines(path, lines):
    folder = os.path.dirname(path)
    if folder:
        os.makedirs(folder, exist_ok=True)
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def write_csv(path, header, rows):
    folder = os.path.dirname(path)
    if folder:
        os.makedirs(folder, exist_ok=True)
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(header)
        writer.writerows(rows)


def run(name, main):
    """Exit 0 when the target is met, 1 when it is missed, 2 when the
    measurement cannot be made."""
    try:
        status = main()
    except CannotRun as error:
        print(f"{name}: cannot run: {error}")
        status = CANNOT_RUN
    except Exception:
        traceback.print_exc()
        print(f"{name}: cannot run: unexpected error")
        status = CANNOT_RUN
    sys.stdout.flush()
    sys.exit(status)
