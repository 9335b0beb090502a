# PORT                   KIND   INSTANCE                                  PIN  BITS
clk                      clock
reset                    tree   u_core_reset_sync.u_sync.q                QN
apb_reset                tree   u_apb_reset_sync.u_sync.q                 QN
scan_en                  tree   port:scan_en

# TOKEN ERRORS
set_error_d              net    u_scoreboard.error_flags[{k}]             D    k=0..5
error_flags_n            net    u_scoreboard.error_flags[{k}]             QN   k=0..5
message_id_n             net    u_scoreboard.g_message[{k}].id[{b}]       QN   k=0..1 b=0..7
release_id_n             net    u_issue.release_id[{i}]                   QN   i=0..31

# RESPONSE ERRORS
align_clk                net    u_response{l}.align_data_reg[0]           CLK  l=0..3
lookup_tag_n             net    u_response{l}.lookup_tag[{b}]             QN   l=0..3 b=0..9
response_error_d         net    u_response{l}.response_error              D    l=0..3
response_error_n         net    u_response{l}.response_error              QN   l=0..3

# MASK ERRORS
launch_clk               net    u_issue.g_launch[{p}].value[10]           CLK  p=0..7
head_mask_n              net    g_ingress[{p}].u_ingress.head_mask[{b}]   QN   p=0..7 b=0..7
granted_n                net    u_issue.granted[{i}]                      QN   i=0..31
launch_mask_error_n      net    u_issue.g_launch[{p}].value[9]            QN   p=0..7

# CORE SIDE OF THE REGISTER INTERFACE
command_n                net    u_apb.command[{b}]                        QN   b=0..7
command_valid_n          net    u_apb.command_valid                       QN
snapshot_d               net    u_apb.snapshot[{b}]                       D    b=0..31
snapshot_d_new           drive  u_apb.snapshot[{b}]                       D    b=0..31

# APB SIDE
access_address_n         net    u_apb.access_address[{b}]                 QN   b=0..11
access_write_n           net    u_apb.access_write                        QN
access_data_31_n         net    u_apb.access_data[31]                     QN
access_n                 net    u_apb.access                              QN
request_n                net    u_apb.request                             QN
acknowledge_synced_n     net    u_apb.u_acknowledge_sync.q                QN
reload_pending_n         net    u_apb.reload_pending                      QN
config_request_synced_n  net    u_apb.u_config_request_sync.q             QN
transfer_access_n        net    u_apb.transfer_access                     QN
transfer_read_n          net    u_apb.transfer_read                       QN
apb_psel                 net    port:apb_psel
request_d                net    u_apb.request                             D
transfer_access_d        net    u_apb.transfer_access                     D
transfer_read_d          net    u_apb.transfer_read                       D
command_word_d           net    u_apb.command_word[{b}]                   D    b=0..3
command_word_enable      net    u_apb.u_command_word_gate.u_icg           ENA
read_data_enable         net    u_apb.u_read_data_gate.u_icg              ENA
apb_pready_d             net    u_apb.apb_pready                          D
apb_pslverr_d            net    u_apb.apb_pslverr                         D
access_d                 net    u_apb.access                              D
request_d_new            drive  u_apb.request                             D
transfer_access_d_new    drive  u_apb.transfer_access                     D
transfer_read_d_new      drive  u_apb.transfer_read                       D
command_word_d_new       drive  u_apb.command_word[{b}]                   D    b=0..3
command_word_enable_new  drive  u_apb.u_command_word_gate.u_icg           ENA
read_data_enable_new     drive  u_apb.u_read_data_gate.u_icg              ENA
apb_pready_d_new         drive  u_apb.apb_pready                          D
apb_pslverr_d_new        drive  u_apb.apb_pslverr                         D
access_d_new             drive  u_apb.access                              D

# REGISTER NAMES OF THE PATCHED RTL
error_id                 register  u_scoreboard.error_id[{b}]                b=0..7
align_tag                register  u_response{l}.align_tag_reg[{b}]          l=0..3 b=0..9
error_tag                register  u_response{l}.error_tag[{b}]              l=0..3 b=0..9
launch_mask              register  u_issue.g_launch[{p}].launch_mask[{b}]    p=0..7 b=0..7
mask_valid               register  u_issue.mask_error_valid
mask_channel             register  u_issue.mask_error_channel[{b}]           b=0..1
mask_queue               register  u_issue.mask_error_queue[{b}]             b=0..2
mask_value               register  u_issue.mask_error_mask[{b}]              b=0..7
capture_clear            register  u_apb.capture_clear
valid                    register  u_error_capture.capture_valid
class_value              register  u_error_capture.capture_class[{b}]        b=0..2
source_value             register  u_error_capture.capture_source[{b}]       b=0..3
detail_value             register  u_error_capture.capture_detail[{b}]       b=0..15
