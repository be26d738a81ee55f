[tasks]
ports unit
written unit
hold unit
load unit
pipeline pair
pipeline_load pair

[options]
mode prove
timeout 600

[engines]
abc pdr

[script]
ports: read_slang -GWRITTEN_ONLY=0 -GISSUE_ORDER=0 amo_pkg.sv amo_completion.sv completion_hold.sv completion_miter.sv --top completion_miter
written: read_slang -GWRITTEN_ONLY=1 -GISSUE_ORDER=0 amo_pkg.sv amo_completion.sv completion_hold.sv completion_miter.sv --top completion_miter
hold: read_slang amo_pkg.sv amo_completion.sv completion_hold.sv completion_miter.sv --top completion_miter
load: read_slang amo_pkg.sv amo_completion.sv completion_load.sv completion_miter.sv --top completion_miter
pipeline: read_slang amo_pkg.sv amo_issue.sv amo_completion.sv completion_hold.sv completion_miter.sv issue_completion_miter.sv --top issue_completion_miter
pipeline_load: read_slang amo_pkg.sv amo_issue.sv amo_completion.sv completion_load.sv completion_miter.sv issue_completion_miter.sv --top issue_completion_miter
unit: prep -top completion_miter
pair: prep -top issue_completion_miter
setundef -init -zero

[files]
amo_pkg.sv
amo_issue.sv
amo_completion.sv
completion_hold.sv
completion_load.sv
completion_miter.sv
issue_completion_miter.sv
