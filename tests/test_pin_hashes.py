#!/usr/bin/env python3
# Pin hash check on a small made-up abstract and DEF and on spoiled copies of them

import argparse
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

LEF = """VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO dottyback
  FOREIGN dottyback 0 0 ;
  CLASS BLOCK ;
  SIZE 264.06 BY 176.04 ;
  PIN cfg_araddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  191.088 0 191.112 0.5 ;
    END
  END cfg_araddr[0]
  PIN chan_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 40.176 0.5 40.2 ;
    END
  END chan_tdata[0]
  PIN wgt_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  150.4 88.02 150.432 88.52 ;
    END
  END wgt_tvalid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT  151.98 0 152.1 0.024 ;
        RECT  150.9 0 151.02 0.024 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 264.06 176.04 ;
  END
END dottyback
END LIBRARY
"""

DEF = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dottyback ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 264060 176040 ) ;
ROW ROW_1_2 asap7sc7p5t 18738 540 FS DO 879 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
    - TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 18738 540 ) FS ;
END COMPONENTS
PINS 4 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M5 ( -60 -12 ) ( 60 12 )
        + FIXED ( 152040 12 ) N ;
    - cfg_araddr\\[0\\] + NET cfg_araddr\\[0\\] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + PLACED ( 191100 250 ) N ;
    - chan_tdata\\[0\\] + NET chan_tdata\\[0\\] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -250 -12 ) ( 250 12 )
        + PLACED ( 250 40188 ) N ;
    - wgt_tvalid + NET wgt_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -250 ) ( 16 250 )
        + PLACED ( 150416 88270 ) N ;
END PINS
NETS 0 ;
END NETS
END DESIGN
"""


def edit(text, old, new):
    if old not in text:
        raise SystemExit(f"pin hash tests: the copy could not be spoiled, no '{old}'")
    return text.replace(old, new, 1)


def swap_pins(text):
    first = text[text.index("  PIN cfg_araddr[0]"):text.index("  PIN chan_tdata[0]")]
    second = text[text.index("  PIN chan_tdata[0]"):text.index("  PIN wgt_tvalid")]
    return text.replace(first + second, second + first, 1)


# Each case: name, LEF text, DEF text, expected exit, words the output must hold
CASES = [
    ("abstract written another way", edit(edit(LEF, "RECT  191.088 0 191.112 0.5 ;", "RECT 191.0880 0.000   191.112\t0.50 ;"),
                                          "  PIN wgt_tvalid", "  # output\n  PIN wgt_tvalid"), DEF, 0, "PASS"),
    ("pin moved in the DEF", LEF, edit(DEF, "PLACED ( 191100 250 )", "PLACED ( 191316 250 )"), 1,
     "def-pins differs"),
    ("pin layer changed in the DEF", LEF, edit(DEF, "LAYER M7 ( -16", "LAYER M5 ( -16"), 1, "def-pins differs"),
    ("pin shape changed in the abstract", edit(LEF, "RECT  0 40.176 0.5 40.2 ;", "RECT  0 40.392 0.5 40.416 ;"), DEF, 1,
     "lef-pins differs"),
    ("pins reordered in the abstract", swap_pins(LEF), DEF, 1, "lef-pin-names differs"),
    ("pin added to the abstract",
     edit(LEF, "  PIN VDD", "  PIN spare_in\n    DIRECTION INPUT ;\n    PORT\n      LAYER M5 ;\n"
                            "        RECT  20 0 20.024 0.5 ;\n    END\n  END spare_in\n  PIN VDD"), DEF, 1,
     "(5 here, 4 in the release)"),
    ("abstract size changed", edit(LEF, "SIZE 264.06 BY 176.04 ;", "SIZE 264.06 BY 176.58 ;"), DEF, 1,
     "lef-size differs"),
    ("DIEAREA changed", LEF, edit(DEF, "DIEAREA ( 0 0 ) ( 264060 176040 ) ;", "DIEAREA ( 0 0 ) ( 264060 176580 ) ;"), 1,
     "def-diearea differs"),
    ("PINS count wrong", LEF, edit(DEF, "PINS 4 ;", "PINS 5 ;"), 2, "declares 5 pins and holds 4"),
    ("PINS section cut short", LEF, DEF[:DEF.index("END PINS")], 2, "does not end"),
    ("abstract pin not ended", edit(LEF, "  END wgt_tvalid\n", ""), DEF, 2, "can't run"),
]


def run(name, folder, lef_text, def_text, code, expected, hashes=None, files=None):
    print(f"test: {name}", flush=True)
    lef_path, def_path = folder / "abstract.lef", folder / "layout.def"
    lef_path.write_text(lef_text)
    def_path.write_text(def_text)
    lef_arg, def_arg = files or (lef_path, def_path)
    command = [sys.executable, str(ROOT / "checks" / "pin_hashes.py"), str(lef_arg), str(def_arg),
               "--hashes", str(hashes or folder / "pins.sha256")]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    output = result.stdout + result.stderr
    last = output.strip().splitlines()[-1] if output.strip() else ""
    verdict = "pin hashes: PASS" if code == 0 else "pin hashes: FAIL"
    ok = result.returncode == code and expected in output and last.startswith(verdict)
    print(f"{'pass' if ok else 'FAIL'}  {name}: exit {result.returncode} (expected {code}); {last}", flush=True)
    if not ok:
        print(output.strip()[-1500:])
    return ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    print("test: hashes written from the good files", flush=True)
    (args.out / "abstract.lef").write_text(LEF)
    (args.out / "layout.def").write_text(DEF)
    result = subprocess.run([sys.executable, str(ROOT / "checks" / "pin_hashes.py"), str(args.out / "abstract.lef"),
                             str(args.out / "layout.def"), "--hashes", str(args.out / "pins.sha256"), "--write",
                             "--label", "the test's good files"], cwd=ROOT, capture_output=True, text=True)
    written = result.returncode == 0 and (args.out / "pins.sha256").read_text().startswith(
        "# Generated by checks/pin_hashes.py --write from the test's good files\n")
    print(f"{'pass' if written else 'FAIL'}  hashes written: exit {result.returncode}", flush=True)
    if not written:
        print(result.stdout + result.stderr)
        return 1

    results = [run("good files", args.out, LEF, DEF, 0, "PASS")]
    for name, lef_text, def_text, code, expected in CASES:
        results.append(run(name, args.out, lef_text, def_text, code, expected))

    spoiled = args.out / "spoiled.sha256"
    lines = (args.out / "pins.sha256").read_text().splitlines()
    spoiled.write_text("\n".join(line for line in lines if "lef-size" not in line) + "\n")
    results.append(run("hash file without a part", args.out, LEF, DEF, 2, "no hash of lef-size", hashes=spoiled))
    results.append(run("DEF missing", args.out, LEF, DEF, 2, "can't run",
                       files=(args.out / "abstract.lef", args.out / "none.def")))
    print(f"pin hash tests: {sum(results)} passed, {len(results) - sum(results)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
