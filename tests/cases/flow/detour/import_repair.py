# ============================================================================
# import_repair.py
# nextpnr pre-route script, repair called through its import
# ============================================================================

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "..", "flow"))
import detour_repair  # noqa: E402

detour_repair.apply(ctx)  # noqa: F821
