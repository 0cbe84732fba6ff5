# laypnr settings kept in the database

# Turn off the cures against crosstalk
# laypnr buffers nets that switching neighbours could disturb, which no limit of this block
# asks for and which crowds the routes. The setting stays in the database for every stage.
set_signoff_parts -noise_cures 0
puts "laypnr parts: [get_signoff_parts]"
