# ============================================================
# pnr.mk  Layout tool commands for the flow stages
# ============================================================

# Stages run in the router, pictures and the floorplan check in OpenROAD
LAYOUT_RUN  = $(PNR) -no_splash -exit
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit
CHECK_RUN   = openroad -threads $(THREADS) -no_splash -exit
