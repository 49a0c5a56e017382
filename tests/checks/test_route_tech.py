import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
SCRIPT = os.path.join(ROOT, "tools", "route_tech.py")

LEF = """VERSION 5.8 ;
LAYER M7
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
END M7

LAYER V9
  TYPE CUT ;
END V9

LAYER Pad
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
END Pad

END LIBRARY
"""


def run(tmp_path, text):
    source = tmp_path / "tech.lef"
    source.write_text(text)
    target = tmp_path / "route.lef"
    result = subprocess.run([sys.executable, SCRIPT, str(source), str(target)], capture_output=True, text=True)
    return result, target


def test_drops_v9_and_pad(tmp_path):
    result, target = run(tmp_path, LEF)
    assert result.returncode == 0, result.stderr
    text = target.read_text()
    assert "LAYER M7" in text
    assert "V9" not in text and "Pad" not in text


def test_fails_without_v9(tmp_path):
    result, _ = run(tmp_path, LEF.replace("LAYER V9\n  TYPE CUT ;\nEND V9\n", ""))
    assert result.returncode != 0
    assert "LAYER V9" in result.stdout + result.stderr


def test_fails_when_a_via_still_names_pad(tmp_path):
    result, _ = run(tmp_path, LEF + "VIA M7_Pad DEFAULT\n  LAYER Pad ;\nEND M7_Pad\n")
    assert result.returncode != 0
