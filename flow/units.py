# ----------------------------------------------------------------------
# units.py
# Unit of each cell in the flat netlist
# ----------------------------------------------------------------------

import collections
import re


def unit_map(block):
    """Unit path (g_lane[0].u_lane, u_result, ...) of each instance name.

    Flat names keep the instance path of the RTL only on registers, so a
    register's path names its unit. Every other cell takes the unit of
    the registers and macros that it drives, found backwards from them;
    cells that reach only ports get no unit."""
    unit = {}
    queue = collections.deque()
    for inst in block.getInsts():
        match = re.match(r"(g_lane\[\d+\]\.u_lane|u_\w+)\.", inst.getName().replace("\\", ""))
        if match:
            unit[inst.getName()] = match.group(1)
            queue.append(inst)

    while queue:
        inst = queue.popleft()
        for term in inst.getITerms():
            if not term.isInputSignal() or term.getNet() is None:
                continue
            for driver in term.getNet().getITerms():
                if not driver.isOutputSignal():
                    continue
                source = driver.getInst()
                if source.getName() not in unit:
                    unit[source.getName()] = unit[inst.getName()]
                    queue.append(source)
    return unit
