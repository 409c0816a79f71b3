#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# integration_tables.py  Tables of the integration notes from a run
# ----------------------------------------------------------------------------
# Writes the reStructuredText tables of the integration notes that come
# from a routed database: the clock arrivals (section 3), the reference
# arrivals of the port delays (section 4) and, for each corner, the main
# arcs of the timing model beside the same paths in the sign-off timing of
# the func mode (section 13.2).
#
#   integration_tables.py [--update RST] VIEWS_DIR SIGNOFF_TIMING_FUNC_DIR
#
# With --update, each table replaces the lines between the comments
# '.. table NAME' and '.. end NAME' of the file (clocks, arrivals, sdc,
# models), which the integration notes carry.
#
# The clock figures are sign-off's sink arrivals, each midway between the
# early and late arrival of a register; the port registers are those that
# the slow corner's audit lists. The reference arrivals are those
# written into the head of each func SDC view. The SDC views' slacks are
# those that flow/views_sdc_slacks.tcl writes for each corner.
#
# A sign-off setup figure is the arc that the slack implies: the period
# less the setup uncertainty, the external delay, the late reference
# arrival and the slack. A clock-to-output figure is the period less the
# uncertainty and the external delay, plus the late reference arrival,
# less the slack. The late reference arrival is the one that the func SDC
# view of the corner adds to its port delays. The clock-tree figures are the earliest and latest clock arrival
# at the port registers. The model's clock-to-output arc is read at the
# constraints' output load. Every figure must be found, or the script stops.
import bisect
import re
import sys
from pathlib import Path

CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")
PATHS = (
    ("front-end input setup", "fe_wdata[122]", "setup"),
    ("scheduler clock-to-output", "sch_cmd[21]", "output"),
    ("APB input setup", "apb_paddr[10]", "setup"),
    ("APB clock-to-output", "apb_prdata[27]", "output"),
)


class Missing(Exception):
    pass


def read_liberty(path):
    """Arcs of a written model: {(pin, timing_type): {table: [values]}} and indices."""
    arcs = {}
    pin = kind = table = None
    index = {}
    for line in Path(path).read_text().splitlines():
        if m := re.match(r'\s*pin\("([^"]+)"\)', line):
            pin, kind = m.group(1), None
        elif m := re.match(r"\s*timing_type : (\w+);", line):
            kind = m.group(1)
            arcs.setdefault((pin, kind), {})
        elif m := re.match(r"\s*(cell_rise|cell_fall|rise_constraint|fall_constraint|"
                           r"rise_transition|fall_transition)\(", line):
            table = m.group(1)
        elif m := re.match(r'\s*index_1\("([^"]*)"\)', line):
            index[(pin, kind, table)] = [float(v) for v in m.group(1).split(",")]
        elif (m := re.match(r'\s*values\("([^"]*)"\)', line)) and kind:
            arcs[(pin, kind)][table] = [float(v) for v in m.group(1).split(",")]
    return arcs, index


def interpolate(xs, ys, x):
    if len(xs) != len(ys):
        raise Missing("table and index differ in length")
    i = min(max(bisect.bisect_left(xs, x), 1), len(xs) - 1)
    x0, x1, y0, y1 = xs[i - 1], xs[i], ys[i - 1], ys[i]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def read_signoff(path):
    fig = {"period": {}, "uncertainty": {}, "delay": {}, "load": {},
           "in_slack": {}, "out_slack": {}, "sink": {}, "clock_of": {}, "port_slack": {}}
    for line in Path(path).read_text().splitlines():
        f = line.split("\t")
        if f[0] == "clock":
            fig["period"][f[1]] = float(f[2])
        elif f[0] == "sink":
            fig["sink"][f[2]] = (f[1], float(f[3]))
        elif f[0] == "sdc" and f[1] == "set_clock_uncertainty" and f[2] == "-setup":
            fig["uncertainty"][f[4]] = float(f[3])
        elif f[0] == "sdc" and f[1] in ("set_input_delay", "set_output_delay") and "-max" in f:
            port = f[-1].removeprefix("ports:")
            fig["delay"][port] = float(f[2])
            fig["clock_of"][port] = f[4].removeprefix("clocks:")
        elif f[0] == "sdc" and f[1] == "set_load":
            fig["load"][f[-1].removeprefix("ports:")] = float(f[3]) / 1000.0
        elif f[0] == "slack" and f[1] == "max" and f[2] == "setup":
            fig["in_slack"][f[6]] = min(float(f[4]), fig["in_slack"].get(f[6], float("inf")))
        elif f[0] == "slack" and f[1] == "max" and f[2] == "output setup":
            fig["out_slack"][f[5]] = min(float(f[4]), fig["out_slack"].get(f[5], float("inf")))
        if f[0] == "slack" and f[2] in ("setup", "hold", "output setup", "output hold"):
            port = f[5] if f[2].startswith("output") else f[6]
            key = (port, f[1])
            fig["port_slack"][key] = min(float(f[4]), fig["port_slack"].get(key, float("inf")))
    return fig


def port_registers(path):
    return [l.split("\t")[1] for l in Path(path).read_text().splitlines()
            if l.startswith("port_register\t")]


def get(table, key, what):
    if key not in table:
        raise Missing(f"{what} of {key}")
    return table[key]


def reference_arrivals(views, corner):
    """{clock: (late, early)} from the head of the corner's func SDC view."""
    pattern = re.compile(r"^#\s+(\w+)\s+late ([-0-9.]+)\s+early ([-0-9.]+)\s+at ")
    found = {}
    for line in (views / f"damavand_ris_func_{corner}.sdc").read_text().splitlines()[:8]:
        if m := pattern.match(line):
            found[m.group(1)] = (float(m.group(2)), float(m.group(3)))
    return found


def rows(corner, views, timing):
    arcs, index = read_liberty(views / f"damavand_ris_{corner}.lib")
    references = reference_arrivals(views, corner)
    fig = read_signoff(timing / corner / "sta.tsv")
    registers = port_registers(timing / CORNERS[0] / "audit.tsv")
    out = []
    for label, port, kind in PATHS:
        clock = get(fig["clock_of"], port, "clock")
        base = (get(fig["period"], clock, "period") - get(fig["uncertainty"], clock, "uncertainty")
                - get(fig["delay"], port, "external delay"))
        ref = get(references, clock, "reference arrival")[0]
        if kind == "setup":
            arc = get(arcs, (port, "setup_rising"), "setup arc")
            model = max(get(arc, "rise_constraint", "rise constraint")[0],
                        get(arc, "fall_constraint", "fall constraint")[0])
            signoff = base - ref - get(fig["in_slack"], port, "input slack")
        else:
            arc = get(arcs, (port, "rising_edge"), "clock-to-output arc")
            load = get(fig["load"], port, "load")
            model = max(interpolate(index[(port, "rising_edge", t)], arc[t], load)
                        for t in ("cell_rise", "cell_fall"))
            signoff = base + ref - get(fig["out_slack"], port, "output slack")
        out.append((f"{label} ({port})", model, signoff))
    core = [get(fig["sink"], r, "sink arrival")[1] for r in registers
            if get(fig["sink"], r, "sink arrival")[0] == "clk_core"]
    if not core:
        raise Missing("port-register sink arrivals")
    tree = {k: get(arcs, ("clk_core", k), "clock tree path") for k in
            ("min_clock_tree_path", "max_clock_tree_path")}
    out.append(("clk_core to port registers, earliest", min(tree["min_clock_tree_path"]["cell_rise"]),
                min(core)))
    out.append(("clk_core to port registers, latest", max(tree["max_clock_tree_path"]["cell_rise"]),
                max(core)))
    return out


def clock_rows(corner, timing):
    fig = read_signoff(timing / corner / "sta.tsv")
    registers = set(port_registers(timing / CORNERS[0] / "audit.tsv"))
    out = []
    for clock in ("clk_core", "pclk"):
        every = [a for c, a in fig["sink"].values() if c == clock]
        ports = [a for pin, (c, a) in fig["sink"].items() if c == clock and pin in registers]
        if not every or not ports:
            raise Missing(f"sink arrivals of {clock} at {corner}")
        out.append(f"{corner:<13}  {clock:<8}  {f'{min(every):.3f} to {max(every):.3f}':<18}  "
                   f"{sum(every) / len(every):9.3f}  {min(ports):.3f} to {max(ports):.3f}")
    return out


def clock_table(timing):
    rule = "=============  ========  ==================  =========  ================"
    lines = [rule, "Corner         Clock     Range (ns)          Mean (ns)  Port registers", rule]
    for corner in CORNERS:
        lines += clock_rows(corner, timing)
    return "\n".join(lines + [rule, ""])


def arrival_table(views):
    rule = "=============  =====================  ====================="
    lines = [rule, "Corner         clk_core late, early   pclk late, early", rule]
    for corner in CORNERS:
        found = {clock: f"{late:.3f}, {early:.3f} ns"
                 for clock, (late, early) in reference_arrivals(views, corner).items()}
        lines.append(f"{corner:<13}  {get(found, 'clk_core', 'arrival'):<21}  {get(found, 'pclk', 'arrival')}")
    return "\n".join(lines + [rule, ""])


def slack_table(views, timing):
    """Port slacks under the func SDC views beside sign-off's (views_sdc_slacks.tcl)."""
    rule = "=============  ==============  =====  ========  ========  =========="
    lines = [rule, "Corner         Port            Check  View      Sign-off  Difference", rule]
    for corner in CORNERS:
        fig = read_signoff(timing / corner / "sta.tsv")
        found = 0
        for line in (views / f"sdc_slacks_{corner}.txt").read_text().splitlines():
            f = line.split("\t")
            if len(f) != 4 or f[0] != "slack" or f[2] not in ("max", "min"):
                raise Missing(f"an unparsed line in sdc_slacks_{corner}.txt: {line}")
            view = float(f[3])
            signoff = get(fig["port_slack"], (f[1], f[2]), "sign-off slack")
            check = "setup" if f[2] == "max" else "hold"
            lines.append(f"{corner:<13}  {f[1]:<14}  {check:<5}  {view:8.4f}  {signoff:8.4f}  "
                         f"{round(view - signoff, 4) + 0.0:+10.4f}")
            found += 1
        if found != 2 * len(PATHS):
            raise Missing(f"{2 * len(PATHS)} slacks in sdc_slacks_{corner}.txt, found {found}")
    return "\n".join(lines + [rule, ""])


def table(corner, entries):
    width = max(len(e[0]) for e in entries)
    rule = f"{'=' * width}  ======  ========  =========="
    lines = [f"The figures at {corner} are given below (ns).", "", rule,
             f"{'Path':<{width}}  Model   Sign-off  Difference", rule]
    for label, model, signoff in entries:
        lines.append(f"{label:<{width}}  {model:6.3f}  {signoff:8.3f}  {model - signoff:+10.3f}")
    lines += [rule, ""]
    return "\n".join(lines)


def update(path, blocks):
    """Replaces each block between '.. table NAME' and '.. end NAME' in an rst file."""
    text = Path(path).read_text()
    for name, body in blocks.items():
        pattern = re.compile(rf"(^\.\. table {name}\n\n).*?(^\.\. end {name}$)", re.S | re.M)
        if not pattern.search(text):
            raise Missing(f"block {name} in {path}")
        text = pattern.sub(lambda m: m.group(1) + body + "\n" + m.group(2), text)
    Path(path).write_text(text)


def main(argv):
    args = argv[1:]
    target = None
    if len(args) == 4 and args[0] == "--update":
        target, args = args[1], args[2:]
    if len(args) != 2:
        sys.exit("usage: integration_tables.py [--update RST] VIEWS_DIR SIGNOFF_TIMING_FUNC_DIR")
    views, timing = Path(args[0]), Path(args[1])
    try:
        blocks = {"clocks": clock_table(timing), "arrivals": arrival_table(views),
                  "sdc": slack_table(views, timing),
                  "models": "\n".join(table(c, rows(c, views, timing)) for c in CORNERS)}
        if target:
            update(target, blocks)
    except (Missing, OSError, ValueError, IndexError, KeyError) as error:
        sys.exit(f"integration_tables: {error}")
    titles = {"clocks": "Clock arrivals (section 3)", "arrivals": "Reference arrivals (section 4)",
              "sdc": "SDC views against sign-off (section 13.1)", "models": "Timing models (section 13.2)"}
    print("\n".join(f"{titles[k]}\n\n{v}" for k, v in blocks.items()), end="")


if __name__ == "__main__":
    main(sys.argv)
