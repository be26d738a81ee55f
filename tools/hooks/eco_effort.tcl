# laypnr: the ECO's repairs work at high effort, which also places new logic
# again where it rebuilds it (set_effort is the layout tool's own command)
set_effort high
