#!/usr/bin/env python3
"""Write plrx's technology set-up for one kit from the installed kits.

    python3 flow/platform/make_platform.py sky130hd build/platform/sky130hd
    python3 flow/platform/make_platform.py ihp-sg13g2 build/platform/ihp-sg13g2
"""

import os
import re
import sys
from pathlib import Path

PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))

SRAM_SKY130 = "sky130_sram_1kbyte_1rw1r_32x256_8"
SRAM_IHP = ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]

# sky130hd cells the flow never uses
# The enable flops are left out because their scan twins (sedfxtp) cost about twice the setup time of sdfxtp.
# Synthesis then builds each enable as a mux ahead of a plain flop.
SKY130_DONT_USE = [
    "sky130_fd_sc_hd__probe_p_*", "sky130_fd_sc_hd__probec_p_*",
    "sky130_fd_sc_hd__lpflow_*",
    "sky130_fd_sc_hd__edfxtp_*", "sky130_fd_sc_hd__edfxbp_*",
    "sky130_fd_sc_hd__sedfxtp_*", "sky130_fd_sc_hd__sedfxbp_*",
    # No size of these drives even 5 fF within the repair's slew target at ss (0.35 ns, the 0.5 ns limit less 30%):
    # a222oi_1 0.44 ns, a2111oi_4 0.38 ns, o41ai_4 0.354 ns. The repair then kept adding buffers behind one
    # a222oi_1 and never finished.
    "sky130_fd_sc_hd__a222oi_*", "sky130_fd_sc_hd__a2111oi_*", "sky130_fd_sc_hd__o41ai_*",
]
# IHP cells the flow never uses
IHP_DONT_USE = ["sg13g2_lgcp_1", "sg13g2_slgcp_1", "sg13g2_sighold", "sg13g2_dfrbp_2", "sg13g2_IOPad*"]


def tcl_list(items):
    return "[list " + " ".join("{" + str(i) + "}" for i in items) + "]"


def lef_layers(tlef):
    """Layer properties and layer order from a technology LEF."""
    layers, order = {}, []
    for m in re.finditer(r"^LAYER (\S+)\s*$(.*?)^END \1", tlef.read_text(), re.S | re.M):
        name, body = m.groups()
        info = {}
        t = re.search(r"^\s*TYPE (\S+) ;", body, re.M)
        info["type"] = t.group(1) if t else ""
        d = re.search(r"^\s*DIRECTION (\S+) ;", body, re.M)
        info["direction"] = d.group(1) if d else ""
        for key in ("PITCH", "OFFSET"):
            v = re.search(rf"^\s*{key} ([\d.]+)(?: ([\d.]+))? ;", body, re.M)
            if v:
                a = float(v.group(1))
                info[key.lower()] = (a, float(v.group(2)) if v.group(2) else a)
        w = re.search(r"^\s*WIDTH ([\d.]+) ;", body, re.M)
        if w:
            info["width"] = float(w.group(1))
        r = re.search(r"RESISTANCE RPERSQ ([\d.eE+-]+) ;", body)
        if r:
            info["rpersq"] = float(r.group(1))
        c = re.search(r"^\s*RESISTANCE ([\d.eE+-]+) ;", body, re.M)
        if c:
            info["cut_ohms"] = float(c.group(1))
        layers[name] = info
        order.append(name)
    return layers, order


# Correction of the wire estimate, (capacitance, resistance) factors per layer and corner
# Fitted by least squares over the 50,581 signal nets of route-10, so that these factors times the base values
# times the lengths of the stored global route give sign-off's extraction (scripts/rc_fit/, record *Parasitic
# estimate against extraction*). The resistance factors mostly carry the rules' own per-corner resistance, which
# the base values leave out, and the via factor takes back the via that the estimate adds at each pin.
RC_FIT = {
    "ss": {"met1": (0.941, 1.748), "met2": (1.249, 1.875), "met3": (1.324, 1.593), "met4": (1.375, 1.672), "via": 0.572},
    "tt": {"met1": (1.007, 1.318), "met2": (1.288, 1.389), "met3": (1.436, 1.162), "met4": (1.489, 1.251), "via": 0.612},
    "ff": {"met1": (0.986, 1.015), "met2": (1.285, 1.046), "met3": (1.440, 0.854), "met4": (1.504, 0.950), "via": 0.641},
}


def rcx_capacitance(rules, index, spacing):
    """Capacitance in pF/um of a wire with a neighbour on each side, taken as fringe plus twice the coupling.

    The table is the one between the conductors below and above, or the one-sided table at the stack's ends, read
    at the nearest tabulated spacing at or above the given one."""
    text = rules.read_text()
    for name in (f"Metal {index} OVER {index - 1} UNDER {index + 1}", f"Metal {index} OVER {index - 1}",
                 f"Metal {index} UNDER {index + 1}"):
        m = re.search(rf"^{name}\s*\nDIST count \d+ width ([\d.]+)\n(.*?)^END DIST", text, re.S | re.M)
        if m:
            break
    else:
        raise SystemExit(f"{rules}: no table for Metal {index}")
    rows = [tuple(map(float, line.split())) for line in m.group(2).strip().splitlines()]
    rows = [r for r in rows if r[1] > 0] or rows
    row = next((r for r in rows if r[0] >= spacing - 1e-9), rows[-1])
    return row[2] + 2 * row[1]


def write(path, text):
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text)
    print(f"wrote {path}")


def sram_liberty_copy(src, dst):
    """The typical view without its 0.04 ns max_transition lines.

    No cell meets that limit, so the SDC sets its own on the address and mask pins and [[timing.macro_pin]] lists
    them."""
    lines = src.read_text().splitlines(keepends=True)
    kept = [line for line in lines if not re.match(r"\s*max_transition\s*:\s*0\.04\s*;", line)]
    removed = len(lines) - len(kept)
    if removed != 3:
        raise SystemExit(f"{src}: expected 3 max_transition lines of 0.04 (addr0, wmask0, addr1), found {removed}")
    write(dst, "".join(kept))


def sram_lef_copy(src, dst):
    """The kit's LEF with 'ANTENNAGATEAREA 0.06 ;' on each input pin, because the kit's LEF has no antenna values.

    The statement needs LEF 5.7, so the VERSION is raised and the obsolete NAMESCASESENSITIVE statement goes."""
    text = src.read_text()
    count = 0

    def add(m):
        nonlocal count
        count += 1
        return m.group(0) + "\n      ANTENNAGATEAREA 0.06 ;"

    text = re.sub(r"(?m)^(\s*)DIRECTION INPUT ;", add, text)
    text = re.sub(r"(?m)^VERSION 5\.4 ;", "VERSION 5.7 ;", text)
    text = re.sub(r"(?m)^NAMESCASESENSITIVE ON ;\n", "", text)  # obsolete from LEF 5.6 on
    if count == 0:
        raise SystemExit(f"{src}: no input pins found")
    write(dst, text)
    return count


def sky130hd(out):
    ref = PDK_ROOT / "sky130A/libs.ref"
    tlef = FLOW_HOME / "platforms/sky130hd/lef/sky130_fd_sc_hd.tlef"
    sclef = FLOW_HOME / "platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef"
    kit_tlef = ref / "sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef"
    lib = lambda c: ref / f"sky130_fd_sc_hd/lib/sky130_fd_sc_hd__{c}.lib"
    corners = {"ss": "ss_100C_1v60", "tt": "tt_025C_1v80", "ff": "ff_n40C_1v95"}
    rc_of = {"ss": "max", "tt": "nom", "ff": "min"}
    for p in [tlef, sclef, kit_tlef] + [lib(c) for c in corners.values()]:
        if not p.exists():
            raise SystemExit(f"missing kit file {p}")

    # SRAM run-time copies
    sram_src = ref / "sky130_sram_macros"
    sram_lib = out / f"sram/{SRAM_SKY130}_TT_1p8V_25C.flow.lib"
    sram_lef = out / f"sram/{SRAM_SKY130}.flow.lef"
    sram_liberty_copy(sram_src / f"lib/{SRAM_SKY130}_TT_1p8V_25C.lib", sram_lib)
    inputs = sram_lef_copy(sram_src / f"lef/{SRAM_SKY130}.lef", sram_lef)

    # tracks
    layers, order = lef_layers(tlef)
    _, kit_order = lef_layers(kit_tlef)
    kit_layers, _ = lef_layers(kit_tlef)
    routing = [n for n in order if layers[n]["type"] == "ROUTING"]
    tracks = []
    for n in routing:
        (px, py), (ox, oy) = layers[n]["pitch"], layers[n]["offset"]
        tracks.append(f"{n} {ox} {px} {oy} {py}")

    # RC per corner
    # The OpenRCX rules number the conductors from li1 (Metal 1) up to met5 (Metal 6). The base values are corrected
    # by RC_FIT for signal nets. Clock nets keep the base values of met3 and met4, since their double spacing
    # extracts lighter and the tree stage's estimate on them came within 0.05 ns of extraction (signoff-6).
    rc = {}
    for corner, which in rc_of.items():
        rules = PDK_ROOT / f"sky130A/libs.tech/openlane/rules.openrcx.sky130A.{which}.calibre"
        lines = [f"# {corner}: C from {rules.name} (between the layers below and above, neighbours one free track away), "
                 "R from the kit's RPERSQ over the minimum width (kohm/um, pF/um), both times RC_FIT of "
                 "flow/platform/make_platform.py"]
        fit = RC_FIT[corner]
        clock = []
        for i, n in enumerate(routing, start=1):
            info = layers[n]
            pitch = info["pitch"][0] if info["direction"] == "VERTICAL" else info["pitch"][1]
            spacing = 2 * pitch - info["width"]
            cap = rcx_capacitance(rules, i, spacing)
            res = info["rpersq"] / info["width"] / 1000.0
            if n in ("met3", "met4"):
                clock.append((res, cap))
            cap_factor, res_factor = fit.get(n, (1.0, 1.0))
            lines.append(f"set_layer_rc -corner $corner -layer {n} -resistance {res * res_factor:.6e} "
                         f"-capacitance {cap * cap_factor:.6e}")
        for n in kit_order:
            if kit_layers[n]["type"] == "CUT" and "cut_ohms" in kit_layers[n] and n in layers:
                factor = fit["via"] if n in ("mcon", "via", "via2", "via3") else 1.0
                lines.append(f"set_layer_rc -corner $corner -via {n} -resistance "
                             f"{kit_layers[n]['cut_ohms'] / 1000.0 * factor:.6e}")
        lines.append(f"set CLOCK_WIRE_RC [list {sum(r for r, c in clock) / 2:.6e} {sum(c for r, c in clock) / 2:.6e}]")
        rc[corner] = "\n".join(lines)
    for corner, text in rc.items():
        write(out / f"rc_{corner}.tcl", text + "\n")

    # dont-use list and platform.tcl
    write(out / "dont_use.txt", "\n".join(SKY130_DONT_USE) + "\n")
    tcl = [
        "# made by flow/platform/make_platform.py from the installed kits; not committed",
        "set PLATFORM sky130hd",
        f"set TECH_LEF {{{tlef}}}",
        f"set SC_LEF {{{sclef}}}",
        f"set MACRO_LEFS {tcl_list([sram_lef])}",
        f"set SRAM_MASTERS {tcl_list([SRAM_SKY130])}",
        f"set SRAM_TYPICAL_ONLY {tcl_list([SRAM_SKY130])}",
        f"set CORNERS {tcl_list(corners)}",
        "set SLOW ss", "set FAST ff", "set TYPICAL tt",
    ]
    for c, name in corners.items():
        tcl.append(f"set CORNER_NAME({c}) {name}")
        tcl.append(f"set LIBS({c}) {tcl_list([lib(name), sram_lib])}")
        tcl.append(f"set RC_TCL({c}) {{{out / f'rc_{c}.tcl'}}}")
    tcl += [
        f"set SYNTH_LIB {{{lib(corners['ss'])}}}",
        f"set SYNTH_MACRO_LIBS {tcl_list([sram_lib])}",
        f"set DONT_USE {tcl_list(SKY130_DONT_USE)}",
        "set SITE unithd",
        "set TAP_CELL sky130_fd_sc_hd__tapvpwrvgnd_1",
        "set TAP_MAX_UM 15.0",
        "set TIE_CELL sky130_fd_sc_hd__conb_1",
        "set TIEHI_PORT {sky130_fd_sc_hd__conb_1 HI}",
        "set TIELO_PORT {sky130_fd_sc_hd__conb_1 LO}",
        "set BUF_CELL sky130_fd_sc_hd__buf_4",
        "set CLKBUF_TRUNK sky130_fd_sc_hd__clkbuf_16",
        "set FILL_CELLS {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}",
        "set POWER_PINS {VPWR VPB vccd1}",
        "set GROUND_PINS {VGND VNB vssd1}",
        f"set TRACKS {tcl_list(tracks)}",
        "set SIGNAL_LAYERS {met1 met2 met3 met4}",
        "set MANUFACTURING_GRID 0.005",
        "set SUPPLY_V 1.80",
    ]
    write(out / "platform.tcl", "\n".join(tcl) + "\n")
    print(f"SRAM LEF copy: ANTENNAGATEAREA on {inputs} input pins")


def ihp(out):
    plat = FLOW_HOME / "platforms/ihp-sg13g2"
    sram = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram"
    corners = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
    sram_corner = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m55C"}
    tcl = [
        "# made by flow/platform/make_platform.py from the installed kits; not committed",
        "set PLATFORM ihp-sg13g2",
        f"set TECH_LEF {{{plat / 'lef/sg13g2_tech.lef'}}}",
        f"set SC_LEF {{{plat / 'lef/sg13g2_stdcell.lef'}}}",
        f"set MACRO_LEFS {tcl_list([sram / f'lef/{m}.lef' for m in SRAM_IHP])}",
        f"set SRAM_MASTERS {tcl_list(SRAM_IHP)}",
        "set SRAM_TYPICAL_ONLY {}",
        f"set CORNERS {tcl_list(corners)}",
        "set SLOW slow", "set FAST fast", "set TYPICAL typ",
    ]
    for c, name in corners.items():
        libs = [plat / f"lib/sg13g2_stdcell_{name}.lib"] + [sram / f"lib/{m}_{sram_corner[c]}.lib" for m in SRAM_IHP]
        for p in libs:
            if not p.exists():
                raise SystemExit(f"missing kit file {p}")
        tcl.append(f"set CORNER_NAME({c}) {name}")
        tcl.append(f"set LIBS({c}) {tcl_list(libs)}")
    tcl += [
        f"set SYNTH_LIB {{{plat / 'lib/sg13g2_stdcell_slow_1p08V_125C.lib'}}}",
        f"set SYNTH_MACRO_LIBS {tcl_list([sram / f'lib/{m}_slow_1p08V_125C.lib' for m in SRAM_IHP])}",
        f"set DONT_USE {tcl_list(IHP_DONT_USE)}",
        "set SITE CoreSite",
        "set TIE_CELL {}",
        "set TIEHI_PORT {sg13g2_tiehi L_HI}",
        "set TIELO_PORT {sg13g2_tielo L_LO}",
        "set BUF_CELL sg13g2_buf_4",
        "set SUPPLY_V 1.20",
    ]
    write(out / "dont_use.txt", "\n".join(IHP_DONT_USE) + "\n")
    write(out / "platform.tcl", "\n".join(tcl) + "\n")


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in ("sky130hd", "ihp-sg13g2"):
        raise SystemExit(__doc__)
    out = Path(sys.argv[2])
    out.mkdir(parents=True, exist_ok=True)
    {"sky130hd": sky130hd, "ihp-sg13g2": ihp}[sys.argv[1]](out)


if __name__ == "__main__":
    main()
