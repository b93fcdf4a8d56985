# Metal-only patch of the 900 MHz grade's routed database (release 1.1) for
# CTRL.GRANT_HOLD, applied by flow/me1.tcl. Net names are the database's.
#
# u_intake.grant_hold, spare group 8 beside the configuration decode. The
# flop keeps ~hold on QN, which is also its scan output net:
#   D = rst_n & (write ? wdata[1] : hold)
spare spare_8_11 u_intake.grant_hold
spare spare_8_8  select:~((write|~hold)&(~write|~wdata[1]))
spare spare_8_0  reset:~(rst_n&select)
spare spare_8_4  next:~reset
net gh_select
net gh_reset_n
net gh_next
connect spare_8_8 A1 _038444_
connect spare_8_8 A2 spare_8_11_scan
connect spare_8_8 B1 _038443_
connect spare_8_8 B2 _004881_
connect spare_8_8 Y gh_select
connect spare_8_0 A net12854
connect spare_8_0 B gh_select
connect spare_8_0 Y gh_reset_n
connect spare_8_4 A gh_reset_n
connect spare_8_4 Y gh_next
connect spare_8_11 D gh_next

# Read of CTRL bit 1: the read mux's product term takes ~(select[0] & hold)
# in place of one of its two copies of _028193_
spare spare_8_2 read:select[0]&hold
spare spare_8_5 read_n:~read
net gh_read
net gh_read_n
connect spare_8_2 A net3439
connect spare_8_2 B spare_8_11_scan
connect spare_8_2 Y gh_read
connect spare_8_5 A gh_read
connect spare_8_5 Y gh_read_n
connect _073433_ A2 gh_read_n

# u_grant_sched.grant_hold_q, spare group 1 beside the grant output stage:
#   D = ~rst & hold, so QN = ~grant_hold_q
spare spare_1_11 u_grant_sched.grant_hold_q
spare spare_1_2  next:~(rst|~hold)
net gh_sched_next
connect spare_1_2 A net7597
connect spare_1_2 B spare_8_11_scan
connect spare_1_2 Y gh_sched_next
connect spare_1_11 D gh_sched_next

# Pick enable: ~pick_enable = ~skid_room | count!=0 gets | grant_hold_q. The
# count term comes from a spare NAND2 in place of its inverter, whose output
# is left without a load. The skid buffer's push term, which synthesis drew
# from skid_room directly, takes ~pick_enable instead.
spare spare_1_0 busy:~(count==0 & ~grant_hold_q)
net gh_busy
connect spare_1_0 A _014834_
connect spare_1_0 B spare_1_11_scan
connect spare_1_0 Y gh_busy
connect _066011_ A gh_busy
connect _080074_ A2 _024368_
