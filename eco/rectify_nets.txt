# Nets at which the functional ECO rewires release 1.0's routed layout into
# release 1.1 (scripts/eco_patch.py --rectify-nets). Each line names a net of
# the 1.0 RTL and the net of the 1.1 RTL that takes its place. Synthesis keeps
# both (scripts/keep_nets.py); the patch finds the layout nets that carry the
# old function, proves each equal by SAT with the registers cut, and moves
# their loads to the new net's logic. Endpoints that these do not put right
# get their new cone. The whole patch is then proved against the 1.1 netlist.
#
# old (1.0)                  new (1.1)

# Crossbar: an aged scanner read goes ahead of a non-urgent insert on its
# bank, so the insert's per-bank request becomes its grant of the bank.
u_xbar.insert_wants[0]       u_xbar.insert_goes[0]
u_xbar.insert_wants[1]       u_xbar.insert_goes[1]
u_xbar.insert_wants[2]       u_xbar.insert_goes[2]
u_xbar.insert_wants[3]       u_xbar.insert_goes[3]
u_xbar.insert_wants[4]       u_xbar.insert_goes[4]
u_xbar.insert_wants[5]       u_xbar.insert_goes[5]
u_xbar.insert_wants[6]       u_xbar.insert_goes[6]
u_xbar.insert_wants[7]       u_xbar.insert_goes[7]
u_xbar.insert_wants[8]       u_xbar.insert_goes[8]
insert_grant                 insert_grant
scan_grant                   scan_grant

# Insert engine: the aged request is chosen whatever the prediction says.
u_insert.chosen[0]           u_insert.chosen[0]
u_insert.chosen[1]           u_insert.chosen[1]
u_insert.chosen[2]           u_insert.chosen[2]
u_insert.chosen[3]           u_insert.chosen[3]
u_insert.chosen_single       u_insert.chosen_single
u_insert.start_select        u_insert.start_select
u_insert.granted             u_insert.granted
u_insert.single_done         u_insert.single_done
u_insert.single_back         u_insert.single_back
u_insert.read_done           u_insert.read_done
u_insert.slot_sent           u_insert.slot_sent
u_insert.slot_back           u_insert.slot_back
u_insert.home_done           u_insert.home_done
u_insert.home_back           u_insert.home_back
u_insert.read_back           u_insert.read_back

# Match engine: the aged insert's home holds back the response and the action
# in line, and an aged scanner read holds back the home read on its bank.
u_match.yield_blocks_issue   u_match.yield_blocks_issue
u_match.i_issue              u_match.i_issue
u_match.i_free               u_match.i_free
u_match.take_head            u_match.take_head
u_match.take_action          u_match.take_action
