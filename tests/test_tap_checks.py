#!/usr/bin/env python3
# TAP probe and MBIST status checks on spoiled inputs

import argparse
import re
import shutil
import subprocess
import sys
import tempfile
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
INTERFACE = ROOT / "doc" / "interface.rst"
TAP_RTL = ROOT / "rtl" / "jtag_tap.sv"


def spoil(text, pattern, replacement):
    spoiled, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
    if count != 1:
        raise SystemExit(f"can't spoil: no match for {pattern!r}")
    return spoiled


# Spoil only the Test access port section of the interface
def spoil_tap(text, pattern, replacement):
    start = text.index("Test access port\n----")
    return text[:start] + spoil(text[start:], pattern, replacement)


# Swap the macros that two fail flags name
def swap_macros(text, first, second):
    marker = "\0"
    text = text.replace(f"``{first}``", marker)
    text = text.replace(f"``{second}``", f"``{first}``")
    return text.replace(marker, f"``{second}``")


# Run a check and see that it ends as expected, with the message that names the fault
def run(name, command, passes, expected=""):
    begin = time.time()
    result = subprocess.run([sys.executable, *map(str, command)], cwd=ROOT, capture_output=True, text=True)
    output = result.stdout + result.stderr
    ok = (result.returncode == 0) == passes and expected in output
    said = f", {'says' if expected in output else 'does not say'} {expected!r}" if expected else ""
    print(f"{'pass' if ok else 'FAIL'}  {name}: exit {result.returncode}{said} ({time.time() - begin:.0f} s)",
          flush=True)
    if not ok:
        print(output[-3000:])
    return ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--probe-log", type=Path, required=True, help="log of a TAP probe on the netlist")
    parser.add_argument("--mbist-logs", type=Path, required=True, help="folder of a netlist MBIST run")
    args = parser.parse_args()
    logs = sorted(args.mbist_logs.glob("mbist_*.log"))
    if not args.probe_log.is_file() or len(logs) != 13:
        print(f"tap checks: FAIL, need the probe log {args.probe_log} and 13 MBIST logs in {args.mbist_logs}, "
              f"found {len(logs)}")
        return 1

    interface = INTERFACE.read_text()
    probe_log = args.probe_log.read_text()
    results = []
    with tempfile.TemporaryDirectory() as folder:
        folder = Path(folder)

        def copy(name, text):
            path = folder / name
            path.write_text(text)
            return path

        # Probe against the RTL and the interface
        probe = ["checks/tap_probe.py", "--out", folder / "probe"]
        results.append(run("probe log, real interface", [*probe, "--log", args.probe_log], True))
        wrong_code = copy("wrong_code.rst", spoil_tap(interface, r"^(     - )0b1010$", r"\g<1>0b1011"))
        results.append(run("probe, MBIST_STATUS on 0b1011 in the interface",
                           [*probe, "--log", args.probe_log, "--interface", wrong_code], False,
                           "0b1010 MBIST_STATUS: the interface names 0b1010 BYPASS"))
        wrong_length = copy("wrong_length.rst", spoil_tap(interface, r"^(     - )32$", r"\g<1>31"))
        results.append(run("probe, IDCODE of 31 bits in the interface",
                           [*probe, "--log", args.probe_log, "--interface", wrong_length], False,
                           "probed 32 bits, RTL 32, interface 31"))
        wrong_capture = copy("wrong_capture.rst", spoil_tap(interface, r"^(     - )0x1D07_B001$", r"\g<1>0x1D07_B003"))
        results.append(run("probe, IDCODE 0x1D07_B003 in the interface",
                           [*probe, "--log", args.probe_log, "--interface", wrong_capture], False,
                           "captured 0x1D07_B001, interface 0x1D07_B003"))
        unreadable = copy("unreadable.rst", spoil_tap(interface, r"^(     - )16$", r"\g<1>16 bits"))
        results.append(run("probe, unreadable cell in the interface",
                           [*probe, "--log", args.probe_log, "--interface", unreadable], False,
                           "can't read the data register bits '16 bits'"))
        long_log = copy("long.log", spoil(probe_log, r"^(TAP DR 1010 bits )16 ", r"\g<1>17 "))
        results.append(run("probe log, MBIST_STATUS of 17 bits", [*probe, "--log", long_log], False,
                           "probed 17 bits, RTL 16, interface 16"))
        short_ir = copy("short_ir.log", spoil(probe_log, r"^(TAP IR bits )4 ", r"\g<1>3 "))
        results.append(run("probe log, instruction register of 3 bits", [*probe, "--log", short_ir], False,
                           "instruction register: probed 3 bits"))

        # RTL table against the interface
        table = ["checks/tap_table.py", TAP_RTL, folder / "tap.tsv", folder / "tap.rst", "--interface"]
        results.append(run("RTL table, real interface", [*table, INTERFACE], True))
        results.append(run("RTL table, IDCODE of 31 bits in the interface", [*table, wrong_length], False,
                           "0b0001 IDCODE: RTL 32 bits, interface 31"))

        # MBIST status bits against the interface
        saved = folder / "mbist"
        saved.mkdir()
        for log in logs:
            shutil.copy(log, saved)
        mbist = ["checks/mbist_tap.py", "--from-logs", "--out", saved,
                 "--status-table", folder / "status.tsv", folder / "status.rst"]
        results.append(run("MBIST logs, real interface", [*mbist], True))
        swapped = copy("swapped.rst", swap_macros(interface, "u_work[0]", "u_work[1]"))
        results.append(run("MBIST logs, u_work[0] and u_work[1] swapped in the interface",
                           [*mbist, "--interface", swapped], False,
                           "the interface names the set fail bits u_work[1], the failing macro is u_work[0]"))
        done_moved = copy("done_moved.rst", spoil_tap(spoil_tap(interface, r"^(     - )``DONE``$", r"\g<1>``RUNNING``"),
                                                  r"^(     - )``RUNNING``\n(     - a run)", r"\g<1>``DONE``\n\g<2>"))
        results.append(run("MBIST logs, DONE and RUNNING swapped in the interface",
                           [*mbist, "--interface", done_moved], False, "DONE (bit 13) is not set"))
        status_log = saved / "mbist_faulty_u_chan_buf3.log"
        text = status_log.read_text()
        spoiled = re.sub(r"^(MBIST_STATUS (?:after|again)) 0x1008$", r"\1 0x1004", text, flags=re.M)
        if spoiled == text:
            raise SystemExit(f"can't spoil {status_log}")
        status_log.write_text(spoiled)
        results.append(run("MBIST log, u_chan_buf[3] failing reads 0x1004", [*mbist], False,
                           "the interface names the set fail bits u_chan_buf[2], the failing macro is u_chan_buf[3]"))

    failed = results.count(False)
    print(f"tap checks: {'all as expected' if not failed else f'{failed} of {len(results)} not as expected'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
