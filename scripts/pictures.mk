# LAYOUT PICTURES
# Small pictures for runs/ and the README, drawn by OpenROAD's viewer: release 1.6's top, and with
# pictures-earlier each level's newest layout, the ECO top, the 900 MHz top, the low-power top and
# the keep ECO's top, where their builds exist.
picture_def = $(lastword $(wildcard $(foreach stage,7_detail_place 8_cts 9_route final/$(2),$(1)/$(stage).def)))

.PHONY: pictures pictures-earlier picture-eco-keep picture-release-1-6
pictures: picture-release-1-6

picture-release-1-6:
	@mkdir -p runs
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/release_1_6/ops_top/final/ops_top.def PICTURE_PNG=runs/ops_top_release_1_6.png \
	  PICTURE_LEFS=$(BUILD)/release_1_6/ops_lane/views/ops_lane.lef \
	  openroad -exit -no_init -no_splash scripts/picture.tcl > $(BUILD)/picture_release_1_6.log 2>&1

pictures-earlier: picture-eco-keep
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
