# ----------------------------------------------------------------------
# status_clear.eco
# Spare-cell patch for the STATUS write clear
# ----------------------------------------------------------------------
#
# gate NET SPARE PIN=SOURCE ...   the spare drives the new net NET, and
#                                 each listed input leaves the tie net
# load INST/PIN NET was DRIVER    the pin moves to NET, after its net is
#                                 traced through buffers to DRIVER
#
# A source is a synthesized gate or register pin (INST/PIN), or a net of
# an earlier gate line. Instance names are those of synthesis, so the
# list also applies to a rebuild of the frozen design.

# Status write decode: write strobe, address 0x01
gate eco_address_21_zero  spare_lane1_1_nor2x1_0   A=_65186_/Y B=_65185_/Y
gate eco_address_low_n    spare_lane1_1_nand2x1_0  A=eco_address_21_zero B=_65187_/Y
gate eco_address_low      spare_lane1_1_nor2x1_1   A=eco_address_low_n B=_65184_/Y
gate eco_upper_write      spare_lane1_1_nor2x1_2   A=_65235_/Y B=_65240_/Y

# Count clear: reset, LOCK_POLY write or STATUS write
gate eco_errors_keep      spare_lane1_1_aoi21x1_0  A1=eco_address_low A2=eco_upper_write B=_68251_/Y
gate eco_errors_clear     spare_lane1_1_invx1_0    A=eco_errors_keep

# Count logic that read the old keep term (no reset, no LOCK_POLY write)
load _68390_/A  eco_errors_keep   was _68268_/Y
load _68392_/B  eco_errors_keep   was _68268_/Y
load _68406_/A  eco_errors_keep   was _68268_/Y
load _68410_/A  eco_errors_keep   was _68268_/Y
load _68414_/A  eco_errors_keep   was _68268_/Y
load _68416_/C  eco_errors_keep   was _68249_/Y
load _68417_/C  eco_errors_keep   was _68268_/Y
load _68420_/A  eco_errors_keep   was _68268_/Y
load _68423_/C  eco_errors_keep   was _68268_/Y
load _68426_/C  eco_errors_keep   was _68268_/Y
load _68429_/C  eco_errors_keep   was _68268_/Y
load _68433_/C  eco_errors_keep   was _68268_/Y
load _68436_/C  eco_errors_keep   was _68268_/Y
load _68438_/B  eco_errors_keep   was _68268_/Y
load _68445_/B  eco_errors_keep   was _68268_/Y
load _68446_/B1 eco_errors_keep   was _68268_/Y

# Count logic that read the old clear term
load _68394_/C  eco_errors_clear  was _68251_/Y
load _68397_/A  eco_errors_clear  was _68251_/Y
load _68400_/C  eco_errors_clear  was _68251_/Y
