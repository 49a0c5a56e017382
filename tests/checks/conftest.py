import json
import os
import subprocess
import sys

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))


class Run:
    def __init__(self, process):
        self.code = process.returncode
        self.output = process.stdout + process.stderr
        self.lines = process.stdout.splitlines()

    def line(self, prefix):
        return [line for line in self.lines if line.startswith(prefix)]


@pytest.fixture
def tool():
    def run(name, *args, cwd=None):
        command = [sys.executable, os.path.join(ROOT, "tools", name)] + [str(arg) for arg in args]
        return Run(subprocess.run(command, capture_output=True, text=True, timeout=300, cwd=cwd))
    return run


@pytest.fixture
def odb_file(tmp_path):
    def build(name, spec):
        path = tmp_path / ("%s.odb" % name)
        spec = dict(spec, out=str(path))
        description = tmp_path / ("%s.json" % name)
        description.write_text(json.dumps(spec))
        process = subprocess.run(["openroad", "-python", "-no_splash", "-no_init",
                                  os.path.join(ROOT, "tests", "checks", "build_odb.py"), str(description)],
                                 capture_output=True, text=True, timeout=120)
        assert process.returncode == 0 and path.exists(), process.stdout + process.stderr
        return path
    return build
