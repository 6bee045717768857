run,date,stage,setup_wns_ps_clipped_at_0,setup_tns_ps,hold_worst_slack_ps_signed,overflow,drc,area_um2
r01-dev,2026-12-20,place_detail,-88.6,-18716.8,-8.6,0,,3973.9
r02-preview,2026-12-20,place_detail,0.0,0.0,-8.7,0,,8491.2
r03-trial,2026-12-20,place_detail,0.0,0.0,-8.8,0,,8611.1
r04-synth,2026-12-20,place_detail,0.0,0.0,-8.7,0,,8614.5
r05-mesh,2026-12-20,place_detail,0.0,0.0,-8.7,0,,8596.4
r06-pitch,2026-12-20,place_detail,0.0,0.0,-8.7,0,,8596.4
r07-cts,2026-12-20,cts,0.0,0.0,7.6,,,9379.7
r08-route,2026-12-20,route,0.0,0.0,6.6,0,2336,9470.9
r09-ports,2026-12-20,route,0.0,0.0,5.3,0,0,9506.3
r10-signoff,2026-12-20,final,0.0,0.0,1.7,0,178,9490.5
r11-signoff,2026-12-21,final,0.0,0.0,7.1,0,0,9644.0
r12-clock-tree,2026-12-21,final,0.0,0.0,4.7,0,0,9524.7
r14a-capture,2026-12-21,final,0.0,0.0,5.4,0,0,
r14b-straps,2026-12-21,pdn,,,,,,
r14c-mesh-clear,2026-12-21,final,0.0,0.0,4.8,0,0,9594.1
r15-release,2026-12-21,final,0.0,0.0,6.9,0,0,9476.6
r16-handoff-checks,2026-12-21,handoff,,,,,,
r17a-eco-chains,2026-12-21,eco,,,,,,
r17b-eco-supplies,2026-12-21,eco,0.0,0.0,7.9,0,0,
r17c-eco-order,2026-12-21,eco,,,,,,
r17d-eco-port-buffers,2026-12-21,eco,0.0,0.0,7.8,0,0,
r17e-eco,2026-12-21,eco,0.0,0.0,6.9,0,0,9548.3
r18-release1.0,2026-12-21,final,0.0,0.0,6.9,0,0,9476.6
r18-eco1,2026-12-21,eco,0.0,0.0,6.9,0,0,9548.3
r19-release2.0,2026-12-21,final,0.0,0.0,5.2,0,0,9650.5
r20-release2.0,2026-12-21,final,0.0,0.0,7.2,0,0,9734.5
r21-release1.0,2026-12-22,final,0.0,0.0,6.9,0,0,9476.6
r21-eco1,2026-12-22,eco,0.0,0.0,6.9,0,0,9548.3
r21-release2.0,2026-12-22,final,0.0,0.0,7.2,0,0,9734.5
r24-release2.1,2026-12-22,eco,0.0,0.0,7.2,0,0,9734.5
r25-release1.0,2026-12-22,final,0.0,0.0,6.9,0,0,9476.6
r25-eco1,2026-12-22,eco,0.0,0.0,6.9,0,0,9548.3
r25-release2.0,2026-12-22,final,0.0,0.0,7.2,0,0,9734.5
r25-release2.1,2026-12-22,eco,0.0,0.0,7.2,0,0,9734.5
r27-release3.0,2026-12-22,final,0.0,0.0,-0.5,0,0,9176.8
r28-release3.0-eco,2026-12-22,final,0.0,0.0,4.2,0,0,9177.0
r28-release3.0-data-enables,2026-12-22,final,0.0,0.0,2.7,0,0,9320.4
r28-release3.0-tree65,2026-12-22,final,0.0,0.0,1.0,0,0,9248.5
r28-release3.0-tree75,2026-12-22,final,0.0,0.0,1.2,0,0,9235.4
r29-release3.0,2026-12-22,final,0.0,0.0,1.2,0,0,9235.4
r30-release3.1,2026-12-23,final,0.0,0.0,2.1,0,0,10013.4
r31-release3.1,2026-12-23,final,0.0,0.0,1.1,0,0,10013.4
r32-release3.1,2026-12-24,final,0.0,0.0,1.1,0,0,10013.4
