[tasks]
mutant proof
planted proof
mutant_cover
planted_outputs outputs
free_outputs outputs
same_anyinit outputs

[options]
proof: mode prove
proof: depth 8
mutant_cover: mode cover
mutant_cover: depth 20
outputs: mode bmc
outputs: depth 10
free_outputs: depth 16
same_anyinit: depth 3

[engines]
smtbmc yices

[script]
mutant: read_json mutant.json
planted: read_json planted.json
mutant_cover: read_json mutant_cover.json
planted_outputs: read_json planted_outputs.json
free_outputs: read_json free_outputs.json
same_anyinit: read_json same_anyinit.json
prep -top ott_miter

[files]
mutant: src/mutant.json
planted: src/planted.json
mutant_cover: src/mutant_cover.json
planted_outputs: src/planted_outputs.json
free_outputs: src/free_outputs.json
same_anyinit: src/same_anyinit.json
