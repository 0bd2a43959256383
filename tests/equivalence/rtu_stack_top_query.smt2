; rows of every other slot: the mutant's array is the original's with its own rows of the
; mutated slot (116 to 119) written over them
(define-fun rows-outside ((state |rtu_stack_top_miter_s|)) Bool (and
  (= (|rtu_stack_top_miter_m mutant.g_ram[0].u_ram.u_macro.mem| state)
     (store (store (store (store (|rtu_stack_top_miter_m original.g_ram[0].u_ram.u_macro.mem| state) #b1110100 (select (|rtu_stack_top_miter_m mutant.g_ram[0].u_ram.u_macro.mem| state) #b1110100)) #b1110101 (select (|rtu_stack_top_miter_m mutant.g_ram[0].u_ram.u_macro.mem| state) #b1110101)) #b1110110 (select (|rtu_stack_top_miter_m mutant.g_ram[0].u_ram.u_macro.mem| state) #b1110110)) #b1110111 (select (|rtu_stack_top_miter_m mutant.g_ram[0].u_ram.u_macro.mem| state) #b1110111)))
  (= (|rtu_stack_top_miter_m mutant.g_ram[1].u_ram.u_macro.mem| state)
     (store (store (store (store (|rtu_stack_top_miter_m original.g_ram[1].u_ram.u_macro.mem| state) #b1110100 (select (|rtu_stack_top_miter_m mutant.g_ram[1].u_ram.u_macro.mem| state) #b1110100)) #b1110101 (select (|rtu_stack_top_miter_m mutant.g_ram[1].u_ram.u_macro.mem| state) #b1110101)) #b1110110 (select (|rtu_stack_top_miter_m mutant.g_ram[1].u_ram.u_macro.mem| state) #b1110110)) #b1110111 (select (|rtu_stack_top_miter_m mutant.g_ram[1].u_ram.u_macro.mem| state) #b1110111)))
  (= (|rtu_stack_top_miter_m mutant.g_ram[2].u_ram.u_macro.mem| state)
     (store (store (store (store (|rtu_stack_top_miter_m original.g_ram[2].u_ram.u_macro.mem| state) #b1110100 (select (|rtu_stack_top_miter_m mutant.g_ram[2].u_ram.u_macro.mem| state) #b1110100)) #b1110101 (select (|rtu_stack_top_miter_m mutant.g_ram[2].u_ram.u_macro.mem| state) #b1110101)) #b1110110 (select (|rtu_stack_top_miter_m mutant.g_ram[2].u_ram.u_macro.mem| state) #b1110110)) #b1110111 (select (|rtu_stack_top_miter_m mutant.g_ram[2].u_ram.u_macro.mem| state) #b1110111)))
  (= (|rtu_stack_top_miter_m mutant.g_ram[3].u_ram.u_macro.mem| state)
     (store (store (store (store (|rtu_stack_top_miter_m original.g_ram[3].u_ram.u_macro.mem| state) #b1110100 (select (|rtu_stack_top_miter_m mutant.g_ram[3].u_ram.u_macro.mem| state) #b1110100)) #b1110101 (select (|rtu_stack_top_miter_m mutant.g_ram[3].u_ram.u_macro.mem| state) #b1110101)) #b1110110 (select (|rtu_stack_top_miter_m mutant.g_ram[3].u_ram.u_macro.mem| state) #b1110110)) #b1110111 (select (|rtu_stack_top_miter_m mutant.g_ram[3].u_ram.u_macro.mem| state) #b1110111)))
))

(define-fun relation ((state |rtu_stack_top_miter_s|)) Bool
  (and (|rtu_stack_top_miter_n related| state) (rows-outside state)))

; functional mode, and the partition's ray control pops only a slot whose stack holds an entry
(define-fun environment ((state |rtu_stack_top_miter_s|)) Bool (and
  (not (|rtu_stack_top_miter_n scan_en| state))
  (=> (|rtu_stack_top_miter_n pop| state) (not (|rtu_stack_top_miter_n original_decide_empty| state)))
))

(define-fun same-arrays ((state |rtu_stack_top_miter_s|)) Bool (and
  (= (|rtu_stack_top_miter_m mutant.g_ram[0].u_ram.u_macro.mem| state) (|rtu_stack_top_miter_m original.g_ram[0].u_ram.u_macro.mem| state))
  (= (|rtu_stack_top_miter_m mutant.g_ram[1].u_ram.u_macro.mem| state) (|rtu_stack_top_miter_m original.g_ram[1].u_ram.u_macro.mem| state))
  (= (|rtu_stack_top_miter_m mutant.g_ram[2].u_ram.u_macro.mem| state) (|rtu_stack_top_miter_m original.g_ram[2].u_ram.u_macro.mem| state))
  (= (|rtu_stack_top_miter_m mutant.g_ram[3].u_ram.u_macro.mem| state) (|rtu_stack_top_miter_m original.g_ram[3].u_ram.u_macro.mem| state))
))

; base: registers at zero, both copies' RAMs alike, and the cycle after
(push 1)
(declare-fun start () |rtu_stack_top_miter_s|)
(declare-fun next () |rtu_stack_top_miter_s|)
(assert (|rtu_stack_top_miter_h| start))
(assert (|rtu_stack_top_miter_h| next))
(assert (|rtu_stack_top_miter_i| start))
(assert (same-arrays start))
(assert (environment start))
(assert (|rtu_stack_top_miter_t| start next))
(assert (not (and (relation start) (relation next))))
(check-sat)
(pop 1)

; step: the relation in one cycle gives it in the next, for every input the environment allows
(push 1)
(declare-fun before () |rtu_stack_top_miter_s|)
(declare-fun after () |rtu_stack_top_miter_s|)
(assert (|rtu_stack_top_miter_h| before))
(assert (|rtu_stack_top_miter_h| after))
(assert (|rtu_stack_top_miter_t| before after))
(assert (relation before))
(assert (environment before))
(assert (not (relation after)))
(check-sat)
(pop 1)
