#!/usr/bin/env python3
# Rumur trace summary

import re
import sys


def short(value):
    return re.sub(r"Page_(\d)", r"P\1", value)


def listing(state, array, count, fields):
    items = []
    for index in range(int(state.get(count, "0"))):
        parts = [short(state.get("%s[%d]%s" % (array, index, field), "?")) for field in fields]
        items.append(":".join(parts))
    return ",".join(items) or "-"


def snapshot(state):
    slots = []
    index = 0
    while "state[%d]" % index in state:
        text = "%d:%s" % (index, state["state[%d]" % index])
        owner = state.get("owner[%d]" % index, "Undefined")
        if owner != "Undefined":
            text += " " + short(owner)
        if state.get("beats[%d]" % index, "0") != "0":
            text += " b" + state["beats[%d]" % index]
        if state.get("evicting[%d]" % index) == "true":
            text += " evicting"
        if state.get("acknowledged[%d]" % index) == "true":
            text += " acked"
        slots.append(text)
        index += 1
    parts = ["slots " + ", ".join(slots), "ptr " + state.get("pointer", "?")]

    # Translation stages of the pipeline model
    if "readStage.valid" in state:
        window = listing(state, "window", "windowCount", [".kind", ".page"])
        parts.insert(0, "win " + window.replace("Lookup:", "").replace("TableWrite:", "W"))
        stages = []
        if state.get("replayCount", "0") != "0":
            stages.append("replay " + listing(state, "replay", "replayCount", [".page"]))
        if state.get("readStage.valid") == "true":
            stages.append("bt " + short(state.get("readStage.packet.page", "?")))
        if state.get("slotStage.valid") == "true":
            stages.append("ss " + short(state.get("slotStage.packet.page", "?")))
        if state.get("decision.valid") == "true":
            stages.append("dec %s %s" % (short(state.get("decision.packet.page", "?")),
                                         state.get("decision.result", "?")))
        parts.insert(1, " ".join(stages) or "pipe -")
    else:
        intake = listing(state, "intake", "intakeCount", [".kind", ".page"])
        parts.insert(0, "intake " + intake.replace("Lookup:", "").replace("Table", ""))
    parts.append("park " + listing(state, "park", "parkCount",
                                   [".group.slot", ".group.page"] if "park[0].group.slot" in state
                                   else [".slot", ".page"]))
    parts.append("queue " + listing(state, "queue", "queueCount", [".slot", ".page"]))
    parts.append("fetch " + listing(state, "fetch", "fetchCount",
                                    [".slot", ".page"] if "fetch[0].kind" not in state
                                    else [".kind", ".slot"]))
    if state.get("evictState", "Idle") != "Idle":
        parts.append("dma " + state["evictState"] + " " + state.get("evictSlot", "?"))
    return " | ".join(parts)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: trace_summary.py LOG")
    lines = open(sys.argv[1]).read().splitlines()

    # Find the property that failed
    start = None
    for number, line in enumerate(lines):
        if re.search(r"Assertion failed|violated|failed invariant|read of undefined", line):
            print(line.strip())
            start = number
            break
    if start is None:
        sys.exit("trace_summary: no error trace in " + sys.argv[1])

    # Replay the differences and print the state after each step
    state = {}
    label = None
    step = 0
    for line in lines[start + 1:] + ["----------"]:
        rule = re.match(r'^(Rule "(.*)"(, (.*))? fired\.|Startstate .* fired\.)$', line)
        if rule or line.startswith("----------") or line.startswith("End of the error trace"):
            if label is not None:
                print("%3d %s\n      %s" % (step, label, snapshot(state)))
                label = None
            if line.startswith("End of the error trace"):
                break
            if rule:
                step += 1
                label = rule.group(2) or "start"
                if rule.group(4):
                    params = [short(p) for p in rule.group(4).split(", ")
                              if not p.endswith(": false") and not p.endswith(": Quiet")]
                    label += " (" + ", ".join(params) + ")"
            continue
        field = re.match(r"^\s*([A-Za-z][\w\[\]\.]*):(.*)$", line)
        if field:
            state[field.group(1)] = field.group(2)


main()
