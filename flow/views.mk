include tools/tools.mk

FLOW_DIR ?= build/flow
PYTHON_EXE ?= python3

# HAND-OFF VIEWS
# Written from the final layout of the flow, or of another run's folder (VIEWS_FROM=build/NAME).
VIEWS_FROM ?= $(FLOW_DIR)
VIEWS_DIR ?= build/views
# Threads of each corner session. The two run side by side.
VIEWS_THREADS ?= 2

VIEW_FILES := harbory_sre.gds harbory_sre.lef harbory_sre_ss.lib harbory_sre_ff.lib harbory_sre.v \
  harbory_sre_ss.spef harbory_sre_ff.spef func.sdc shift.sdc pin_order.csv
# Port bits of harbory_sre, without the two supplies.
VIEW_SIGNAL_PINS := 769

.PHONY: views check_views

# Both corner sessions and the pin order run side by side, and each must end without an error.
views: $(VIEWS_FROM)/final.odb $(VIEWS_FROM)/final.gds flow/views.tcl scripts/pin_order.tcl flow/config.tcl \
  constraints/func.sdc constraints/shift.sdc
	@mkdir -p $(VIEWS_DIR)/work
	@rm -f $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES)) $(VIEWS_DIR)/work/*.log $(VIEWS_DIR)/work/func_model.sdc
	cp $(VIEWS_FROM)/final.gds $(VIEWS_DIR)/harbory_sre.gds
	cp constraints/func.sdc constraints/shift.sdc $(VIEWS_DIR)/
	@jobs=""; \
	for corner in slow fast; do \
	  VIEWS_ODB=$(VIEWS_FROM)/final.odb VIEWS_DIR=$(VIEWS_DIR) VIEWS_CORNER=$$corner VIEWS_THREADS=$(VIEWS_THREADS) \
	    $(call run_layout,flow/views.tcl) > $(VIEWS_DIR)/work/$$corner.log 2>&1 & \
	  jobs="$$jobs $$corner:$$!"; \
	done; \
	PIN_ORDER_ODB=$(VIEWS_FROM)/final.odb PIN_ORDER_CSV=$(VIEWS_DIR)/pin_order.csv \
	  $(call run_layout,scripts/pin_order.tcl) > $(VIEWS_DIR)/work/pin_order.log 2>&1 & \
	jobs="$$jobs pin_order:$$!"; \
	status=0; \
	for job in $$jobs; do \
	  log=$(VIEWS_DIR)/work/$${job%%:*}.log; \
	  if wait $${job#*:}; then grep -E '^(views|pin_order):' $$log; else tail -20 $$log; status=1; fi; \
	done; \
	exit $$status
	$(check_views)

# VIEW CHECKS
# Each view must be there, name the block and carry its 769 signal pins, and the supplies in the abstract.
lef_check = /^MACRO / { macro = $$2 } /^  CLASS / { class = $$2 } /^  SIZE / { size = $$2 " x " $$4 } \
  /^  PIN / { pins++ } /^    USE SIGNAL/ { signal++ } /^    USE POWER/ { power++ } /^    USE GROUND/ { ground++ } \
  END { print "views: lef " macro ", " size " um, " signal " signal pins, " power " power, " ground " ground"; \
    if (macro != "harbory_sre" || class != "BLOCK" || signal != wanted || pins != wanted + 2 || power != 1 || ground != 1) \
      exit 1 }

# The clock pins must carry the tree's insertion, whose entries at the least input slew are reported, early and late.
lib_check = /^ *cell *\(/ { split($$0, part, "\""); cell = part[2] } /nom_voltage/ { nominal = $$3 + 0 } \
  /^ *pin *\(/ { pins++; split($$0, part, "\""); pin = part[2]; arc = "" } \
  /timing_type : (min|max)_clock_tree_path/ { arc = $$3; sub(";", "", arc) } \
  arc != "" && /cell_rise/ { rise = 1; next } \
  rise && /values *\(/ { split($$0, part, "\""); split(part[2], value, ","); tree[pin, arc] = value[1]; rise = 0; arc = "" } \
  END { fault = cell != "harbory_sre" || pins != wanted || nominal != voltage; \
    line = FILENAME ": cell " cell ", " pins " pins, " nominal " V"; \
    for (clock = 1; clock <= 2; clock++) { name = clock == 1 ? "core_clk" : "hclk"; \
      early = tree[name, "min_clock_tree_path"]; late = tree[name, "max_clock_tree_path"]; \
      if (!(early > 0 && late >= early)) fault = 1; \
      line = line ", " name " insertion " early " to " late " ps" } \
    print "views: " line; exit fault }

netlist_check = /^module / { module = $$2 } \
  /^ *(input|output|inout) / { width = 1; \
    if (match($$0, /\[[0-9]+:[0-9]+\]/)) { split(substr($$0, RSTART + 1, RLENGTH - 2), range, ":"); width = range[1] - range[2] + 1 } \
    bits += width } \
  /^ *wire / { exit } \
  END { print "views: netlist module " module ", " bits " port bits"; exit module != "harbory_sre" || bits != wanted }

spef_check = /^\*DESIGN / { design = $$2; gsub("\"", "", design) } /^\*PORTS/ { ports = 1; next } \
  ports && $$2 ~ /^[IOB]$$/ { count++; next } ports { ports = 0 } /^\*D_NET/ { nets++ } \
  END { print "views: " FILENAME ": design " design ", " count " ports, " nets " nets"; \
    exit design != "harbory_sre" || count != wanted || nets < 1 }

pin_order_check = NR == 1 { header = $$0; next } \
  { rows++; if ($$1 !~ /^(north|east|south|west)$$/ || $$2 != ++order[$$1] || seen[$$3]++ || $$5 == "" || $$6 == "") bad++ } \
  END { print "views: pin order " rows " pins, " bad + 0 " bad rows"; \
    exit header != "edge,order,pin,layer,x_um,y_um" || rows != wanted || bad }

define check_views
	@for file in $(VIEW_FILES); do \
	  test -s $(VIEWS_DIR)/$$file || { echo "FAIL views: $(VIEWS_DIR)/$$file is missing or empty"; exit 1; }; \
	done
	@$(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  tops = [cell.name for cell in layout.top_cells()]; print("views: gds top cells", *tops); \
	  sys.exit(tops != ["harbory_sre"])' $(VIEWS_DIR)/harbory_sre.gds || { echo "FAIL views: GDS"; exit 1; }
	@awk -v wanted=$(VIEW_SIGNAL_PINS) '$(lef_check)' $(VIEWS_DIR)/harbory_sre.lef || { echo "FAIL views: LEF"; exit 1; }
	@awk -v wanted=$(VIEW_SIGNAL_PINS) -v voltage=0.63 '$(lib_check)' $(VIEWS_DIR)/harbory_sre_ss.lib \
	  || { echo "FAIL views: SS Liberty"; exit 1; }
	@awk -v wanted=$(VIEW_SIGNAL_PINS) -v voltage=0.77 '$(lib_check)' $(VIEWS_DIR)/harbory_sre_ff.lib \
	  || { echo "FAIL views: FF Liberty"; exit 1; }
	@awk -v wanted=$(VIEW_SIGNAL_PINS) '$(netlist_check)' $(VIEWS_DIR)/harbory_sre.v || { echo "FAIL views: netlist"; exit 1; }
	@for corner in ss ff; do \
	  awk -v wanted=$(VIEW_SIGNAL_PINS) '$(spef_check)' $(VIEWS_DIR)/harbory_sre_$$corner.spef \
	    || { echo "FAIL views: $$corner SPEF"; exit 1; }; \
	done
	@for mode in func shift; do \
	  grep -q '^create_clock -name core_clk ' $(VIEWS_DIR)/$$mode.sdc && grep -q '^create_clock -name hclk ' $(VIEWS_DIR)/$$mode.sdc \
	    || { echo "FAIL views: $$mode.sdc creates no core_clk or hclk"; exit 1; }; \
	done
	@awk -F, -v wanted=$(VIEW_SIGNAL_PINS) '$(pin_order_check)' $(VIEWS_DIR)/pin_order.csv || { echo "FAIL views: pin order"; exit 1; }
	@echo "views: PASS, $(words $(VIEW_FILES)) views in $(VIEWS_DIR)"
endef

check_views:
	$(check_views)
