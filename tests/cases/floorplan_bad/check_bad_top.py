# Bad top floorplan for the floorplan check

import argparse
import os
import subprocess
import sys

try:
    import odb
except ImportError:
    raise SystemExit("check_bad_top: run it with openroad -python -exit")

CHECK = "scripts/check_floorplan.py"
CONFIG = "flow/stilbite_dpd/config.mk"
EXPECTED = {"strips", "channels", "keepouts", "macro_facing", "pin_sides", "routing_layers"}


def run_check(database, config, start, label):
    command = ["openroad", "-python", "-exit", CHECK, "--config", config, "--odb", database, "--start", start]
    print(f"check_bad_top: checking the {label} floorplan", flush=True)
    result = subprocess.run(command, capture_output=True, text=True)
    failed = set()
    run_check.output = result.stdout
    for line in result.stdout.splitlines():
        if line.startswith("  "):
            print(line, flush=True)
        words = line.split()
        if len(words) > 1 and words[0] == "FAIL":
            failed.add(words[1])
    if "checks failed" not in result.stdout:
        print(result.stdout[-2000:] + result.stderr[-2000:], flush=True)
        raise SystemExit(f"check_bad_top: the check did not finish on the {label} floorplan")
    return result.returncode, failed


def main():
    parser = argparse.ArgumentParser(prog="check_bad_top.py")
    parser.add_argument("--odb", required=True, help="a good floorplanned or placed top")
    parser.add_argument("--out", required=True, help="directory for the bad case")
    parser.add_argument("--start", help="the top's floorplan database (default: floorplan.odb beside --odb)")
    arguments = parser.parse_args(sys.argv[1:])
    start = arguments.start or os.path.join(os.path.dirname(arguments.odb), "floorplan.odb")
    os.makedirs(arguments.out, exist_ok=True)

    # Check the good floorplan first, so that every failure below is one of the defects
    code, failed = run_check(arguments.odb, CONFIG, start, "good")
    if failed & EXPECTED:
        raise SystemExit(f"check_bad_top: the good floorplan already fails {sorted(failed & EXPECTED)}")

    db = odb.read_db(odb.dbDatabase.create(), arguments.odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    # Turn a strip upside down
    strip = block.findInst("u_path2")
    location = strip.getBBox().xMin(), strip.getBBox().yMin()
    strip.setPlacementStatus("PLACED")
    strip.setOrient("MX")
    strip.setLocation(*location)
    strip.setPlacementStatus("FIRM")

    # Move a strip 3 um north, leaving channels of 2.4 and 8.4 um
    strip = block.findInst("u_path5")
    strip.setPlacementStatus("PLACED")
    x, y = strip.getLocation()
    strip.setLocation(x, y + 3 * dbu)
    strip.setPlacementStatus("FIRM")

    # Turn a capture memory's pins to the back of its neighbour
    memories = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x64"),
                      key=lambda inst: (inst.getBBox().xMin(), inst.getBBox().yMin()))
    memory = memories[2]
    location = memory.getBBox().xMin(), memory.getBBox().yMin()
    memory.setPlacementStatus("PLACED")
    memory.setOrient("MY" if memory.getOrient() == "R0" else "R0")
    memory.setLocation(*location)
    memory.setPlacementStatus("FIRM")

    # Put a crest-factor pin on the north edge
    bterm = block.findBTerm("cfr_a_tdata[0]")
    layer = db.getTech().findLayer("M5")
    for bpin in list(bterm.getBPins()):
        odb.dbBPin_destroy(bpin)
    bpin = odb.dbBPin_create(bterm)
    die = block.getDieArea()
    middle = (die.xMin() + die.xMax()) // 2 // 48 * 48 + 12
    odb.dbBox_create(bpin, layer, middle - 12, die.yMax() - 200, middle + 12, die.yMax())
    bpin.setPlacementStatus("PLACED")

    # Take the end cap off the east end of one band column row, which is too
    # short for tapcell's taps
    caps = sorted(inst.getName() for inst in block.getInsts()
                  if inst.getName().startswith("BAND_EDGE_") and inst.getName().endswith("_Right"))
    if not caps:
        raise SystemExit("check_bad_top: the good floorplan has no band column rows")
    odb.dbInst_destroy(block.findInst(caps[0]))

    bad_odb = os.path.join(arguments.out, "bad_top.odb")
    odb.write_db(db, bad_odb)

    # Route signals up to M8 in a copy of the settings
    bad_config = os.path.join(arguments.out, "config.mk")
    with open(CONFIG) as good, open(bad_config, "w") as bad:
        bad.write(good.read().replace("MAX_ROUTING_LAYER := M7", "MAX_ROUTING_LAYER := M8"))
    print(f"check_bad_top: wrote {bad_odb} and {bad_config}", flush=True)

    code, failed = run_check(bad_odb, bad_config, start, "bad")
    missed = EXPECTED - failed
    if "has no tap cell at each end" not in run_check.output:
        missed.add("keepouts (band column row without its end cap)")
    if code == 0 or missed:
        raise SystemExit(f"check_bad_top: FAIL, exit code {code}, defects not caught: {sorted(missed)}")
    print(f"check_bad_top: PASS, the check exits with {code} and catches {', '.join(sorted(EXPECTED))}, "
          f"and the band column row without its end cap", flush=True)


main()
