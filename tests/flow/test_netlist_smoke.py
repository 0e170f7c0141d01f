"""The netlist smoke test must simulate the netlist that synthesis hands to nextpnr."""

import os
import re

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SYNTH = os.path.join(ROOT, "flow", "synth.tcl")
SMOKE = os.path.join(ROOT, "flow", "netlist_smoke.sh")


def synth_commands(tcl):
    """Commands that flow/synth.tcl runs between reading the RTL and synth_ecp5."""
    commands = []
    for line in tcl.splitlines():
        line = line.strip()
        if line.startswith("synth_ecp5"):
            break
        if line.startswith("yosys ") and not line.startswith("yosys -import"):
            commands.append(" ".join(line.split()[1:]))
    return commands


def smoke_commands(script):
    """Commands of the yosys run in the smoke script, up to synth_ecp5."""
    match = re.search(r'yosys\b[^"]*-p\s+"(.*?)"', script, re.S)
    if match is None:
        return None
    text = match.group(1).replace("\\\n", " ").replace("\\$", "$")
    commands = []
    for command in text.split(";"):
        command = " ".join(command.split())
        if command.startswith("synth_ecp5"):
            break
        commands.append(command)
    return commands


def missing_from_smoke(tcl, script):
    if "flow/synth.tcl" in script:
        return []
    commands = smoke_commands(script)
    if commands is None:
        return ["no yosys -p run found in the smoke script"]
    return [command for command in synth_commands(tcl) if command not in commands]


def test_smoke_netlist_runs_every_synthesis_step():
    missing = missing_from_smoke(open(SYNTH).read(), open(SMOKE).read())
    assert not missing, "synthesis steps missing from the netlist smoke test: %s" % missing


# A smoke script with its own yosys run, as it was before it used flow/synth.tcl
OWN_RUN = 'yosys -q -p "read_slang rtl/a.sv --top dbfn_top; synth_ecp5 -top dbfn_top; write_verilog x.v"\n'


def test_smoke_copy_with_the_synthesis_steps_passes():
    tcl = open(SYNTH).read()
    steps = "; ".join(command.replace("$", "\\$") for command in synth_commands(tcl))
    fixed = OWN_RUN.replace("; synth_ecp5", "; %s; synth_ecp5" % steps, 1)
    assert synth_commands(tcl), "flow/synth.tcl has no step before synth_ecp5"
    assert missing_from_smoke(tcl, fixed) == []


def test_smoke_copy_missing_one_step_fails():
    tcl = open(SYNTH).read()
    commands = synth_commands(tcl)
    steps = "; ".join(command.replace("$", "\\$") for command in commands[:-1])
    broken = OWN_RUN.replace("; synth_ecp5", "; %s; synth_ecp5" % steps, 1)
    assert missing_from_smoke(tcl, broken) == [commands[-1]]
    assert missing_from_smoke(tcl, OWN_RUN) == commands
