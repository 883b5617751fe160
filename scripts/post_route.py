# Post-route scripts of make pnr for nextpnr-ecp5
# Every script runs and writes its file before a failure of any of them stops nextpnr.

import sys
import traceback

SCRIPTS = ("scripts/hram_route_delays.py", "scripts/usb_route_delays.py")

# Print the list outside nextpnr, where the Makefile takes it for the inputs of make pnr
if "ctx" not in globals():
    print(" ".join(SCRIPTS))
    sys.exit(0)

failures = []
for script in SCRIPTS:
    print(f"post_route: running {script}")
    try:
        with open(script) as handle:
            code = compile(handle.read(), script, "exec")
        exec(code, {"ctx": ctx, "__name__": "__main__"})
    except Exception as error:
        traceback.print_exc()
        failures.append(f"{script}: {error}")

if failures:
    raise RuntimeError("post_route: FAIL " + "; ".join(failures))
print("post_route: every script passed")
