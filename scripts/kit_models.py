# ----------------------------------------------------------------------
# kit_models.py
# Kit simulation models of a design file's SRAMs
# ----------------------------------------------------------------------

import json
import os
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
SRAM_VERILOG = KIT / "sg13g2_sram" / "verilog"

# Behavioral core that each kind of macro model instantiates
SRAM_CORES = {"_1P_": "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
              "_2P_": "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"}


def sram_models(design_path):
    """Model files of every macro that the design file names, cores last."""
    macros = json.loads(Path(design_path).read_text())["macros"]
    if not macros:
        raise ValueError(f"{design_path} names no macro")
    models, cores = [], []
    for macro in macros:
        kinds = [core for kind, core in SRAM_CORES.items() if kind in macro]
        if len(kinds) != 1:
            raise ValueError(f"no behavioral core known for {macro}")
        models.append(SRAM_VERILOG / f"{macro}.v")
        if SRAM_VERILOG / kinds[0] not in cores:
            cores.append(SRAM_VERILOG / kinds[0])
    return models + cores
