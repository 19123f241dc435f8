# hand-off views for chip integration
# Each design gets its own folder under build/views. The revisions change only the top, so they
# take the base's routed slice and constraints. The speed grade has its own slice and functional
# constraints, which keep the base's names in its folder, and the base's shift constraints.
VIEW_DESIGNS := base eco1 eco2 $(SPEED_GRADE)
VIEW_TOP_base := $(BASE_TOP)
VIEW_TOP_eco1 := build/eco1/scw_top
VIEW_TOP_eco2 := build/eco2/scw_top
VIEW_TOP_$(SPEED_GRADE) := $(GRADE_TOP)
VIEW_SLICE := build/scw_slice
VIEW_SLICE_$(SPEED_GRADE) := $(GRADE_DIR)/scw_slice
VIEW_SDC_SUFFIX_$(SPEED_GRADE) := _$(SPEED_GRADE)
VIEW_CORNERS := SS TT FF
VIEW_NAMES := scw_top.gds scw_top.lef scw_top.v scw_slice.v \
	$(foreach corner,$(VIEW_CORNERS),scw_top_$(corner).lib scw_top_$(corner).spef scw_slice_$(corner).spef) \
	$(foreach level,scw_top scw_slice,$(level).func.sdc $(level).shift.sdc)

define copy_view
	mkdir -p $(@D)
	cp $< $@
endef

# abstract of a revised top, one session a corner
# The base's top, with the reset fix, and each revision read their own database folders and the
# shared slice's views.
define revision_abstract
$(1)/scw_top_%.lib: $(1)/6_final.odb $(1)/6_final_%.spef constraints/scw_top.func.sdc flow/abstract.tcl $(FLOW_COMMON)
	env LEVEL=scw_top BUILD_DIR=$(1) CORNER=$$* STAGE=6_final FLOW_HOME=$(FLOW_HOME) $(PNR) flow/abstract.tcl \
	    > $(1)/abstract_$$*.log 2>&1 || { tail -30 $(1)/abstract_$$*.log; exit 1; }

$(1)/scw_top.lef: $(1)/scw_top_SS.lib
endef

# views of one design from its top's and its slice's database folders, with the suffix of its
# functional constraints
define design_views
build/views/$(1)/scw_top.gds: $(2)/6_final.gds
	$$(copy_view)

build/views/$(1)/scw_top.lef: $(2)/scw_top.lef
	$$(copy_view)

build/views/$(1)/scw_top.v: $(2)/6_final.v
	$$(copy_view)

$(foreach corner,$(VIEW_CORNERS),build/views/$(1)/scw_top_$(corner).lib): build/views/$(1)/%.lib: $(2)/%.lib
	$$(copy_view)

$(foreach corner,$(VIEW_CORNERS),build/views/$(1)/scw_top_$(corner).spef): build/views/$(1)/scw_top_%.spef: $(2)/6_final_%.spef
	$$(copy_view)

build/views/$(1)/scw_slice.v: $(3)/6_final.v
	$$(copy_view)

$(foreach corner,$(VIEW_CORNERS),build/views/$(1)/scw_slice_$(corner).spef): build/views/$(1)/scw_slice_%.spef: $(3)/6_final_%.spef
	$$(copy_view)

$(foreach level,scw_top scw_slice,build/views/$(1)/$(level).func.sdc): build/views/$(1)/%.func.sdc: constraints/%$(4).func.sdc
	$$(copy_view)

$(foreach level,scw_top scw_slice,build/views/$(1)/$(level).shift.sdc): build/views/$(1)/%: constraints/%
	$$(copy_view)

# The database comes first, so that a revision not yet built stops here and names it.
.PHONY: views-$(1)
views-$(1): $(2)/6_final.odb $(addprefix build/views/$(1)/,$(VIEW_NAMES)) tests/check_views.py
	$(PYTHON) tests/check_views.py $(addprefix build/views/$(1)/,$(VIEW_NAMES))
endef

# the grade's abstract reads its own constraints, in grade/grade.mk
$(foreach design,$(filter-out $(SPEED_GRADE),$(VIEW_DESIGNS)),$(eval $(call revision_abstract,$(VIEW_TOP_$(design)))))
$(foreach design,$(VIEW_DESIGNS),$(eval $(call design_views,$(design),$(VIEW_TOP_$(design)),$(or $(VIEW_SLICE_$(design)),$(VIEW_SLICE)),$(VIEW_SDC_SUFFIX_$(design)))))

.PHONY: views views-broken
views: $(addprefix views-,$(VIEW_DESIGNS))

# The check must fail on a copy of the base views with seven of them spoilt, one of each kind, and
# on exactly those. The copy holds hard links, so every spoilt view is removed before it is written.
BROKEN_VIEWS := build/views/broken

views-broken: views-base
	rm -rf $(BROKEN_VIEWS)
	cp -rl build/views/base $(BROKEN_VIEWS)
	cd $(BROKEN_VIEWS) && rm scw_top_TT.lib scw_slice.v scw_top_SS.lib scw_top.lef scw_top.v scw_top_FF.spef scw_top.gds
	touch $(BROKEN_VIEWS)/scw_top_TT.lib
	sed 's/^\(\s*cell\s*(\s*"\?\)scw_top\b/\1scw_core/' build/views/base/scw_top_SS.lib > $(BROKEN_VIEWS)/scw_top_SS.lib
	sed 's/^\(\s*\(MACRO\|END\)\s\+\)scw_top\s*$$/\1scw_core/' build/views/base/scw_top.lef > $(BROKEN_VIEWS)/scw_top.lef
	sed 's/^module scw_top\b/module scw_core/' build/views/base/scw_top.v > $(BROKEN_VIEWS)/scw_top.v
	sed '/^\*D_NET/,$$d' build/views/base/scw_top_FF.spef > $(BROKEN_VIEWS)/scw_top_FF.spef
	head -c -4096 build/views/base/scw_top.gds > $(BROKEN_VIEWS)/scw_top.gds
	! $(PYTHON) tests/check_views.py $(addprefix $(BROKEN_VIEWS)/,$(VIEW_NAMES)) > $(BROKEN_VIEWS).log
	grep '^FAIL' $(BROKEN_VIEWS).log
	diff <(grep '^FAIL' $(BROKEN_VIEWS).log | cut -d: -f1 | sort) \
	    <(printf 'FAIL %s\n' scw_top_TT.lib scw_slice.v scw_top_SS.lib scw_top.lef scw_top.v scw_top_FF.spef scw_top.gds | sort)
