# ENGINEERING CHANGES
# The RTL and bench stay frozen. Each change is a patch under eco/, applied in name order to a copy
# that has its own design.json for signoff/mvpn_disp_eco.toml.
ECO_SOURCES := $(BUILD)/eco/src
ECO_CONFIG := signoff/mvpn_disp_eco.toml
ECO_PATCHES = $(sort $(wildcard eco/*.patch))

.PHONY: eco-sources eco-bench

# Sign-off reads the paths in design.json from the repository root, so the copy's paths keep
# the $(ECO_SOURCES) prefix.
define ECO_DESIGN_JSON
import json, os, sys

source = sys.argv[1]
design = json.load(open("design.json"))

files = design["files"]
if "rtl/walk_limit.sv" in files or "rtl/oif_walk.sv" not in files:
    sys.exit("design.json: expected rtl/oif_walk.sv and no rtl/walk_limit.sv")
files.insert(files.index("rtl/oif_walk.sv"), "rtl/walk_limit.sv")

def moved(paths):
    return [os.path.join(source, path) for path in paths]

design["files"] = moved(files)
design["inc"] = moved(design["inc"])
for key in ("files", "inc", "data"):
    design["bench"][key] = moved(design["bench"][key])

# Sign-off takes twelve runs at most, so the management-reset run goes on to the both-resets test
# after a reset, and the freed entry runs the walk loops.
plusargs = design["bench"]["plusargs"]
if "+test=mgmt_reset" not in plusargs or "+test=both_resets" not in plusargs:
    sys.exit("design.json: expected the mgmt_reset and both_resets runs")
plusargs[plusargs.index("+test=mgmt_reset")] = "+test=mgmt_reset +then=both_resets"
plusargs.remove("+test=both_resets")
plusargs.append("+test=walk_loops")

missing = [path for path in design["files"] + design["bench"]["files"] + design["bench"]["data"]
           if not os.path.exists(path)]
if missing:
    sys.exit("not in the patched copy: " + " ".join(missing))

with open(os.path.join(source, "design.json"), "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
endef
export ECO_DESIGN_JSON

eco-sources:
	@[ -n "$(ECO_PATCHES)" ] || { echo "no patches under eco/"; exit 1; }
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb sim tests $(ECO_SOURCES)/
	@for file in $(ECO_PATCHES); do \
	  echo "applying $$file"; \
	  patch -p1 --forward --no-backup-if-mismatch --fuzz=0 -d $(ECO_SOURCES) <$$file || \
	    { echo "$$file does not apply"; exit 1; }; \
	done
	@rejects=$$(find $(ECO_SOURCES) -name '*.rej'); \
	[ -z "$$rejects" ] || { echo "rejected hunks: $$rejects"; exit 1; }
	$(PYTHON) -c "$$ECO_DESIGN_JSON" $(ECO_SOURCES)

eco-bench: eco-sources
	$(SIGNOFF) run $(ECO_CONFIG) --only design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/eco_function
