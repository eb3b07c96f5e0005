# Settings of laypnr for the unit's Liberty views
# Time the inputs of a gate that carry one signal one by one, as OpenSTA and sign-off do. laypnr's
# default times them as switching together and adds a delay, which put the setup arc of prd0_kind,
# whose net reaches two pins of one gate, 3.0 ps above flat timing at FF on R24's layout.
set_joint_inputs 0
