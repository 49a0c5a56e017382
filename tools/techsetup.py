#!/usr/bin/env python3
"""Derive the seven-metal ASAP7 platform (M1 to M7) from the installed kit."""

import argparse
import gzip
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
import xml.etree.ElementTree as ElementTree

REMOVED = ("V7", "M8", "V8", "M9")
REMOVED_PATTERN = re.compile(r"\b(?:%s)\b" % "|".join(REMOVED))
ROUTING = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "Pad"]
CUTS = ["V0", "V1", "V2", "V3", "V4", "V5", "V6", "V9"]

TECH_LEF = "lef/asap7_tech_1x_201209.lef"
CELL_LEFS = {
    "L": "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "SL": "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "R": "lef/asap7sc7p5t_28_R_1x_220121a.lef",
}
MACROS = ["fakeram_256x128", "fakeram_256x64"]
LIB_GROUPS = {
    "AO": "211120.lib.gz",
    "INVBUF": "220122.lib.gz",
    "OA": "211120.lib.gz",
    "SIMPLE": "211120.lib.gz",
    "SEQ": "220123.lib",
}
CORNERS = {"ss": "SS", "tt": "TT", "ff": "FF"}
FLAVOURS = {"L": "LVT", "SL": "SLVT"}
BLOCK_START = re.compile(r"^\s*(LAYER|VIA|VIARULE|SITE|UNITS|PROPERTYDEFINITIONS|NONDEFAULTRULE|SPACING)\b\s*(\S*)")


class SetupError(Exception):
    pass


def strip_comment(line):
    return line.split("#", 1)[0]


def lef_blocks(text):
    """Split a LEF into ('text', lines) and ('block', kind, name, lines) chunks."""
    chunks = []
    loose = []
    lines = text.splitlines(keepends=True)
    index = 0
    while index < len(lines):
        line = lines[index]
        match = BLOCK_START.match(strip_comment(line))
        if not match:
            loose.append(line)
            index += 1
            continue
        if loose:
            chunks.append(("text", "", "", "".join(loose)))
            loose = []
        kind, name = match.group(1), match.group(2)
        end_name = name if kind not in ("UNITS", "PROPERTYDEFINITIONS", "SPACING") else kind
        end = re.compile(r"^\s*END\s+%s\s*$" % re.escape(end_name))
        body = [line]
        index += 1
        while index < len(lines) and not end.match(strip_comment(lines[index])):
            body.append(lines[index])
            index += 1
        if index == len(lines):
            raise SetupError("LEF block %s %s has no END" % (kind, name))
        body.append(lines[index])
        index += 1
        chunks.append(("block", kind, name, "".join(body)))
    if loose:
        chunks.append(("text", "", "", "".join(loose)))
    return chunks


def merged(chunks):
    """Join neighbouring text chunks, as a re-read of the joined text would."""
    result = []
    for chunk in chunks:
        if result and chunk[0] == "text" and result[-1][0] == "text":
            result[-1] = ("text", "", "", result[-1][3] + chunk[3])
        else:
            result.append(chunk)
    return result


def uses_removed_layer(chunk):
    kind, name, body = chunk[1], chunk[2], chunk[3]
    if kind == "LAYER":
        return name in REMOVED
    if kind in ("VIA", "VIARULE"):
        layers = re.findall(r"^\s*LAYER\s+(\S+)\s*;", "\n".join(strip_comment(l) for l in body.splitlines()), re.M)
        return any(layer in REMOVED for layer in layers)
    return False


def derive_tech_lef(text):
    kept = [chunk for chunk in lef_blocks(text) if not uses_removed_layer(chunk)]
    return "".join(chunk[3] for chunk in kept)


def layer_stack(text):
    routing, cuts = [], []
    for chunk in lef_blocks(text):
        if chunk[1] != "LAYER":
            continue
        layer_type = re.search(r"^\s*TYPE\s+(\S+)\s*;", chunk[3], re.M).group(1)
        if layer_type == "ROUTING":
            routing.append(chunk[2])
        elif layer_type == "CUT":
            cuts.append(chunk[2])
    return routing, cuts


def check_tech_lef(original, derived):
    problems = []
    for number, line in enumerate(derived.splitlines(), 1):
        if REMOVED_PATTERN.search(strip_comment(line)):
            problems.append("line %d still names a removed layer: %s" % (number, line.strip()))
    source = lef_blocks(original)
    result = lef_blocks(derived)
    expected = merged([chunk for chunk in source if not uses_removed_layer(chunk)])
    if [chunk[3] for chunk in result] != [chunk[3] for chunk in expected]:
        for position, (want, got) in enumerate(zip(expected, result)):
            if want[3] != got[3]:
                problems.append("chunk %d differs from the kit (%s %s)" % (position, want[1], want[2]))
                break
        if len(expected) != len(result):
            problems.append("%d chunks kept, %d expected" % (len(result), len(expected)))
    removed = [chunk for chunk in source if chunk[0] == "block" and chunk not in expected]
    for chunk in removed:
        if not REMOVED_PATTERN.search(chunk[3]):
            problems.append("%s %s was removed but uses none of %s" % (chunk[1], chunk[2], ", ".join(REMOVED)))
    names = {chunk[2] for chunk in removed if chunk[1] == "LAYER"}
    if names != set(REMOVED):
        problems.append("removed layers are %s" % sorted(names))
    routing, cuts = layer_stack(derived)
    if routing != ROUTING:
        problems.append("routing layers are %s" % routing)
    if cuts != CUTS:
        problems.append("cut layers are %s" % cuts)
    return problems


def check_with_openroad(tech_lef):
    """Read the derived LEF in OpenROAD and list its layers as the tool sees them."""
    script = (
        "read_lef %s\n"
        "foreach layer [[[ord::get_db] getTech] getLayers] {\n"
        "  puts \"LAYER [$layer getName] [$layer getType] [$layer getRoutingLevel]\"\n"
        "}\n" % tech_lef
    )
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
        path = handle.name
    try:
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", path],
                             capture_output=True, text=True, timeout=300)
    except (OSError, subprocess.TimeoutExpired) as error:
        return ["openroad could not read the technology LEF: %s" % error]
    finally:
        os.unlink(path)
    layers = re.findall(r"^LAYER (\S+) (\S+) (\d+)$", run.stdout, re.M)
    if run.returncode != 0 or not layers:
        return ["openroad failed on the technology LEF (exit %d): %s" % (run.returncode, run.stderr.strip()[-400:])]
    routing = [name for name, kind, level in sorted(layers, key=lambda item: int(item[2])) if kind == "ROUTING"]
    problems = []
    if routing != ROUTING:
        problems.append("openroad sees routing layers %s" % routing)
    if any(name in REMOVED for name, _, _ in layers):
        problems.append("openroad still sees one of %s" % ", ".join(REMOVED))
    return problems


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def derive_klayout(platform, out_dir):
    tree = ElementTree.parse(os.path.join(platform, "KLayout", "asap7.lyt"))
    root = tree.getroot()
    lefdef = root.find("reader-options/lefdef")
    layer_map = lefdef.find("layer-map")
    entries = re.findall(r"'([^']*)'", layer_map.text)
    kept = [entry for entry in entries if not REMOVED_PATTERN.search(entry.split(":")[0])]
    layer_map.text = "layer_map(%s)" % ";".join("'%s'" % entry for entry in kept)
    for node in lefdef.findall("lef-files"):
        lefdef.remove(node)
    # LEF paths count from the folder of the DEF that is streamed, which is build/flow
    for lef in ["tech.lef"] + ["cells_%s.lef" % flavour for flavour in CELL_LEFS] + ["%s.lef" % macro for macro in MACROS]:
        node = ElementTree.SubElement(lefdef, "lef-files")
        node.text = "../tech/lef/%s" % lef
    root.find("base-path").text = os.path.abspath(os.path.join(out_dir, "klayout"))
    connectivity = root.find("connectivity")
    for node in list(connectivity):
        if REMOVED_PATTERN.search(node.text or ""):
            connectivity.remove(node)
    path = os.path.join(out_dir, "klayout", "asap7_7m.lyt")
    tree.write(path, encoding="utf-8", xml_declaration=True)
    with open(path, "a") as handle:
        handle.write("<!-- generated by tools/techsetup.py from the kit's asap7.lyt without M8, M9, V7 and V8 -->\n")
    shutil.copyfile(os.path.join(platform, "KLayout", "asap7.lyp"), os.path.join(out_dir, "klayout", "asap7.lyp"))


def check_klayout(out_dir):
    problems = []
    root = ElementTree.parse(os.path.join(out_dir, "klayout", "asap7_7m.lyt")).getroot()
    layer_map = root.find("reader-options/lefdef/layer-map").text
    for entry in re.findall(r"'([^']*)'", layer_map):
        if REMOVED_PATTERN.search(entry.split(":")[0]):
            problems.append("layer map still has %s" % entry)
    for layer in ROUTING[:-1]:
        if "'%s : " % layer not in layer_map:
            problems.append("layer map lacks %s" % layer)
    for node in root.findall("connectivity/*"):
        if REMOVED_PATTERN.search(node.text or ""):
            problems.append("connectivity still has %s" % node.text)
    for node in root.findall("reader-options/lefdef/lef-files"):
        if not os.path.exists(os.path.normpath(os.path.join(out_dir, "..", "flow", node.text))):
            problems.append("the .lyt names a missing LEF %s" % node.text)
    return problems


def filter_lines(text):
    return "".join(line for line in text.splitlines(keepends=True) if not REMOVED_PATTERN.search(line))


def liberty_files(lib_dir, corner, flavour):
    names = []
    for group, suffix in LIB_GROUPS.items():
        names.append("asap7sc7p5t_%s_%s_%s_nldm_%s" % (group, flavour, CORNERS[corner], suffix))
    return [os.path.join(lib_dir, name) for name in names]


def unpack(source, target):
    opener = gzip.open if source.endswith(".gz") else open
    with opener(source, "rb") as reader, open(target, "wb") as writer:
        shutil.copyfileobj(reader, writer)


def tcl_list(items):
    return "[list \\\n    %s]" % " \\\n    ".join(items)


def build(platform, out_dir):
    for folder in ("lef", "lib", "klayout"):
        os.makedirs(os.path.join(out_dir, folder), exist_ok=True)
    relative = os.path.relpath(out_dir)

    with open(os.path.join(platform, TECH_LEF)) as handle:
        original = handle.read()
    with open(os.path.join(out_dir, "lef", "tech.lef"), "w") as handle:
        handle.write(derive_tech_lef(original))

    cell_lefs = []
    for flavour, name in CELL_LEFS.items():
        target = os.path.join(out_dir, "lef", "cells_%s.lef" % flavour)
        shutil.copyfile(os.path.join(platform, name), target)
        cell_lefs.append(os.path.join(relative, "lef", os.path.basename(target)))
    macro_lefs = []
    for macro in MACROS:
        target = os.path.join(out_dir, "lef", "%s.lef" % macro)
        shutil.copyfile(os.path.join(platform, "lef", "%s.lef" % macro), target)
        macro_lefs.append(os.path.join(relative, "lef", os.path.basename(target)))

    lib_dir = os.path.join(platform, "lib", "NLDM")
    libs = {}
    for corner in CORNERS:
        libs[corner] = {}
        for flavour, tag in FLAVOURS.items():
            paths = []
            for source in liberty_files(lib_dir, corner, tag):
                name = os.path.basename(source).replace(".gz", "")
                unpack(source, os.path.join(out_dir, "lib", name))
                paths.append(os.path.join(relative, "lib", name))
            libs[corner][flavour] = paths
        # the SDC's port driver is the RVT BUFx2 and the clock gate wrapper names an RVT ICG,
        # so the RVT buffers and sequential cells are read too
        libs[corner]["R"] = []
        for source in liberty_files(lib_dir, corner, "RVT"):
            if "_INVBUF_" not in source and "_SEQ_" not in source:
                continue
            name = os.path.basename(source).replace(".gz", "")
            unpack(source, os.path.join(out_dir, "lib", name))
            libs[corner]["R"].append(os.path.join(relative, "lib", name))
    macro_libs = []
    for macro in MACROS:
        shutil.copyfile(os.path.join(lib_dir, "%s.lib" % macro), os.path.join(out_dir, "lib", "%s.lib" % macro))
        macro_libs.append(os.path.join(relative, "lib", "%s.lib" % macro))

    with open(os.path.join(platform, "setRC.tcl")) as handle:
        rc_text = filter_lines(handle.read())
    with open(os.path.join(out_dir, "setRC.tcl"), "w") as handle:
        handle.write("# generated by tools/techsetup.py from the kit's setRC.tcl without M8, M9, V7 and V8\n" + rc_text)

    with open(os.path.join(platform, "openRoad", "make_tracks.tcl")) as handle:
        track_text = "".join(line for line in handle.read().splitlines(keepends=True)
                             if not re.match(r"\s*make_tracks\s+(M8|M9|Pad)\b", line))
    with open(os.path.join(out_dir, "tracks.tcl"), "w") as handle:
        handle.write("# generated by tools/techsetup.py from the kit's make_tracks.tcl for M1 to M7\n" + track_text)

    derive_klayout(platform, out_dir)

    tcl = ["# generated by tools/techsetup.py from %s" % platform,
           "set tech_lef %s" % os.path.join(relative, "lef", "tech.lef"),
           "set cell_lefs %s" % tcl_list(cell_lefs),
           "set macro_lefs %s" % tcl_list(macro_lefs),
           "set macro_libs %s" % tcl_list(macro_libs),
           "set rc_script %s" % os.path.join(relative, "setRC.tcl"),
           "set tracks_script %s" % os.path.join(relative, "tracks.tcl"),
           "set klayout_tech %s" % os.path.join(relative, "klayout", "asap7_7m.lyt")]
    for corner in CORNERS:
        for flavour in ("L", "SL", "R"):
            tcl.append("set libs(%s,%s) %s" % (corner, flavour, tcl_list(libs[corner][flavour])))
    with open(os.path.join(out_dir, "platform.tcl"), "w") as handle:
        handle.write("\n".join(tcl) + "\n")

    summary = {"generator": "tools/techsetup.py", "kit": platform, "tech_lef": os.path.join(relative, "lef", "tech.lef"),
               "cell_lefs": cell_lefs, "macro_lefs": macro_lefs, "macro_libs": macro_libs, "libs": libs,
               "kit_files": {TECH_LEF: digest(os.path.join(platform, TECH_LEF))}}
    for flavour, name in CELL_LEFS.items():
        summary["kit_files"][name] = digest(os.path.join(platform, name))
    for macro in MACROS:
        summary["kit_files"]["lef/%s.lef" % macro] = digest(os.path.join(platform, "lef", "%s.lef" % macro))
    with open(os.path.join(out_dir, "platform.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
        handle.write("\n")


def check(platform, out_dir):
    problems = []
    with open(os.path.join(platform, TECH_LEF)) as handle:
        original = handle.read()
    tech_path = os.path.join(out_dir, "lef", "tech.lef")
    if not os.path.exists(tech_path):
        raise SetupError("%s is missing" % tech_path)
    with open(tech_path) as handle:
        derived = handle.read()
    problems += check_tech_lef(original, derived)
    problems += check_with_openroad(tech_path)

    for flavour, name in CELL_LEFS.items():
        copy = os.path.join(out_dir, "lef", "cells_%s.lef" % flavour)
        if not os.path.exists(copy) or digest(copy) != digest(os.path.join(platform, name)):
            problems.append("%s is not the kit's %s" % (copy, name))
    for macro in MACROS:
        copy = os.path.join(out_dir, "lef", "%s.lef" % macro)
        if not os.path.exists(copy) or digest(copy) != digest(os.path.join(platform, "lef", "%s.lef" % macro)):
            problems.append("%s is not the kit's LEF" % copy)
    for name in ["cells_%s.lef" % flavour for flavour in CELL_LEFS] + ["%s.lef" % macro for macro in MACROS]:
        with open(os.path.join(out_dir, "lef", name)) as handle:
            for line in handle:
                if re.match(r"\s*LAYER\s+(M8|M9|V7|V8)\s*;", line):
                    problems.append("%s draws on a removed layer: %s" % (name, line.strip()))
                    break

    for name in ("setRC.tcl", "tracks.tcl"):
        path = os.path.join(out_dir, name)
        if not os.path.exists(path):
            problems.append("%s is missing" % path)
            continue
        with open(path) as handle:
            for line in handle:
                if not line.startswith("#") and REMOVED_PATTERN.search(line):
                    problems.append("%s still names a removed layer: %s" % (name, line.strip()))
    problems += check_klayout(out_dir)

    with open(os.path.join(out_dir, "platform.json")) as handle:
        summary = json.load(handle)
    for corner, flavours in summary["libs"].items():
        for flavour, paths in flavours.items():
            for path in paths:
                if not os.path.exists(path) or os.path.getsize(path) == 0:
                    problems.append("Liberty file %s is missing or empty" % path)
    for path in summary["macro_libs"]:
        if not os.path.exists(path):
            problems.append("Liberty file %s is missing" % path)

    if problems:
        raise SetupError("\n".join(problems))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--out", default="build/tech")
    parser.add_argument("--check", action="store_true", help="check an existing output folder only")
    args = parser.parse_args()
    try:
        if not args.check:
            build(args.platform, args.out)
        check(args.platform, args.out)
    except (SetupError, OSError, KeyError, AttributeError) as error:
        print("techsetup: FAIL", file=sys.stderr)
        print(error, file=sys.stderr)
        return 1
    print("techsetup: %s holds the seven-metal platform; M8, M9, V7 and V8 are gone and every other rule is the kit's" % args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
