# LAYOUT PICTURES
# Small pictures of each level's newest layout, the ECO top, the 900 MHz top, the low-power top and
# the keep ECO's top for runs/ and the README, drawn by OpenROAD's viewer.
picture_def = $(lastword $(wildcard $(foreach stage,7_detail_place 8_cts 9_route final/$(2),$(1)/$(stage).def)))

.PHONY: pictures picture-eco-keep
pictures: picture-eco-keep
	@mkdir -p runs
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(call picture_def,$(BUILD)/ops_lane,ops_lane) PICTURE_PNG=runs/ops_lane.png \
	  openroad -exit -no_init -no_splash scripts/picture.tcl > $(BUILD)/picture_lane.log 2>&1
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(call picture_def,$(BUILD)/ops_top,ops_top) PICTURE_PNG=runs/ops_top.png \
	  PICTURE_LEFS=$(BUILD)/ops_lane/views/ops_lane.lef \
	  openroad -exit -no_init -no_splash scripts/picture.tcl > $(BUILD)/picture_top.log 2>&1
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/eco_margin/final/ops_top.def PICTURE_PNG=runs/ops_top_eco_margin.png \
	  PICTURE_LEFS=$(BUILD)/ops_lane/views/ops_lane.lef \
	  openroad -exit -no_init -no_splash scripts/picture.tcl > $(BUILD)/picture_eco_margin.log 2>&1
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/grade_900/ops_top/final/ops_top.def PICTURE_PNG=runs/ops_top_900.png \
	  PICTURE_LEFS=$(BUILD)/grade_900/ops_lane/views/ops_lane.lef \
	  openroad -exit -no_init -no_splash scripts/picture.tcl > $(BUILD)/picture_900.log 2>&1
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/low_power/ops_top/final/ops_top.def PICTURE_PNG=runs/ops_top_low_power.png \
	  PICTURE_LEFS=$(BUILD)/low_power/ops_lane/views/ops_lane.lef \
	  openroad -exit -no_init -no_splash scripts/picture.tcl > $(BUILD)/picture_low_power.log 2>&1

picture-eco-keep:
	@mkdir -p runs
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/eco_keep/final/ops_top.def PICTURE_PNG=runs/ops_top_eco_keep.png \
	  PICTURE_LEFS=$(BUILD)/spares/ops_lane/views/ops_lane.lef \
	  openroad -exit -no_init -no_splash scripts/picture.tcl > $(BUILD)/picture_eco_keep.log 2>&1
